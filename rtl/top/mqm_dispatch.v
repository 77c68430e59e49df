// ---------------------------------------------------------------------
// mqm_dispatch.v
// Unicast FIFOs, multicast FIFO and broadcast credits
// ---------------------------------------------------------------------

module mqm_dispatch #(
    parameter UNICAST_DEPTH   = 12,
    parameter MULTICAST_DEPTH = 12
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_mode,
    input  wire [3:0]   lane_unicast,
    input  wire [3:0]   lane_accept,
    input  wire [255:0] lane_desc,
    input  wire         hold,
    input  wire [7:0]   slice_mc_credit,
    output wire         dispatch_room,
    output reg  [7:0]   uc_valid,
    output wire [39:0]  uc_queue,
    output wire [375:0] uc_payload,
    output reg  [3:0]   mc_valid,
    output wire [43:0]  mc_group,
    output wire [11:0]  mc_class,
    output wire [187:0] mc_payload,
    output reg          broadcast_valid,
    output reg  [7:0]   broadcast_tag
);

    // ------------------------------------------------------------------
    // Lane fields
    // ------------------------------------------------------------------

    wire [207:0] unicast_data;
    wire [243:0] multicast_data;
    wire [11:0]  lane_slice;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : fields
            wire [63:0] desc = lane_desc[64*lane +: 64];
            wire [46:0] payload = {desc[48:42], desc[41:34], desc[33:20], desc[17:0]};
            wire [2:0]  fields_unused = {desc[63], desc[19:18]};

            assign lane_slice[3*lane +: 3] = desc[53:51];
            assign unicast_data[52*lane +: 52] = {desc[50:49], desc[62:60], payload};
            assign multicast_data[61*lane +: 61] = {desc[59:49], desc[62:60], payload};
        end
    endgenerate

    // ------------------------------------------------------------------
    // Unicast FIFOs and uc_ registers
    // ------------------------------------------------------------------

    // Reads are certain here because the slice takes a unicast every cycle,
    // so a FIFO needs room for eight writes less the two reads in flight.
    wire [7:0] unicast_room;

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : unicast
            wire [3:0]  write_valid;
            wire        head_valid;
            wire [51:0] head_data;
            wire [4:0]  level;
            wire        data_clk;
            reg  [51:0] data;

            assign write_valid[0] = lane_unicast[0] & (lane_slice[2:0] == slice);
            assign write_valid[1] = lane_unicast[1] & (lane_slice[5:3] == slice);
            assign write_valid[2] = lane_unicast[2] & (lane_slice[8:6] == slice);
            assign write_valid[3] = lane_unicast[3] & (lane_slice[11:9] == slice);

            mqm_lane_fifo #(
                .WIDTH  (52),
                .DEPTH  (UNICAST_DEPTH),
                .BYPASS (1)
            ) u_fifo (
                .clk         (clk),
                .reset       (reset),
                .test_mode   (test_mode),
                .write_valid (write_valid),
                .write_data  (unicast_data),
                .pop         (1'b1),
                .head_valid  (head_valid),
                .head_data   (head_data),
                .level       (level)
            );

            assign unicast_room[slice] = (level <= UNICAST_DEPTH - 5);

            always @(posedge clk) begin
                if (reset) begin
                    uc_valid[slice] <= 1'b0;
                end else begin
                    uc_valid[slice] <= head_valid;
                end
            end

            mqm_clock_gate u_data_gate (
                .clk       (clk),
                .enable    (head_valid),
                .test_mode (test_mode),
                .gclk      (data_clk)
            );

            always @(posedge data_clk) begin
                data <= head_data;
            end

            assign uc_queue[5*slice +: 5] = data[51:47];
            assign uc_payload[47*slice +: 47] = data[46:0];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Multicast FIFO
    // ------------------------------------------------------------------

    wire        multicast_head_valid;
    wire [60:0] multicast_head;
    wire [4:0]  multicast_level;
    wire        broadcast;

    mqm_lane_fifo #(
        .WIDTH  (61),
        .DEPTH  (MULTICAST_DEPTH),
        .BYPASS (0)
    ) u_multicast_fifo (
        .clk         (clk),
        .reset       (reset),
        .test_mode   (test_mode),
        .write_valid (lane_accept),
        .write_data  (multicast_data),
        .pop         (broadcast),
        .head_valid  (multicast_head_valid),
        .head_data   (multicast_head),
        .level       (multicast_level)
    );

    // Broadcasts can stall, so this FIFO keeps room for eight writes
    wire multicast_room = (multicast_level <= MULTICAST_DEPTH - 8);

    assign dispatch_room = (&unicast_room) & multicast_room;

    // ------------------------------------------------------------------
    // Walk credits
    // ------------------------------------------------------------------

    reg  [7:0] credit_return;
    reg  [3:0] credit [0:7];
    wire [7:0] credit_available;
    integer    index;

    always @(posedge clk) begin
        if (reset) begin
            credit_return <= 8'd0;
        end else begin
            credit_return <= slice_mc_credit;
        end
    end

    always @(posedge clk) begin
        for (index = 0; index < 8; index = index + 1) begin
            if (reset) begin
                credit[index] <= 4'd8;
            end else begin
                credit[index] <= credit[index] - {3'b0, broadcast} + {3'b0, credit_return[index]};
            end
        end
    end

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : walk_credit
            assign credit_available[slice] = (credit[slice] != 4'd0);
        end
    endgenerate

    assign broadcast = multicast_head_valid & (&credit_available) & ~hold;

    // ------------------------------------------------------------------
    // Broadcast registers, one set for each column
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            mc_valid <= 4'd0;
            broadcast_valid <= 1'b0;
        end else begin
            mc_valid <= {4{broadcast}};
            broadcast_valid <= broadcast;
        end
    end

    genvar column;
    generate
        for (column = 0; column < 4; column = column + 1) begin : broadcast_column
            wire        column_clk;
            reg  [60:0] data;

            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (broadcast),
                .test_mode (test_mode),
                .gclk      (column_clk)
            );

            always @(posedge column_clk) begin
                data <= multicast_head;
            end

            assign mc_group[11*column +: 11] = data[60:50];
            assign mc_class[3*column +: 3] = data[49:47];
            assign mc_payload[47*column +: 47] = data[46:0];
        end
    endgenerate

    wire tag_clk;

    mqm_clock_gate u_tag_gate (
        .clk       (clk),
        .enable    (broadcast),
        .test_mode (test_mode),
        .gclk      (tag_clk)
    );

    always @(posedge tag_clk) begin
        broadcast_tag <= multicast_head[39:32];
    end

endmodule
