// ---------------------------------------------------------------------
// mqm_dispatch.v
// Admission skid, unicast FIFOs and multicast broadcast
// ---------------------------------------------------------------------

module mqm_dispatch #(
    parameter UNICAST_DEPTH   = 4,
    parameter MULTICAST_DEPTH = 8
) (
    input  wire         clk,
    input  wire         reset,
    input  wire         test_mode,
    input  wire [3:0]   lane_unicast,
    input  wire [3:0]   lane_multicast,
    input  wire [3:0]   lane_accept,
    input  wire [247:0] lane_fields,
    input  wire         admitting,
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
    // Skid rows
    // ------------------------------------------------------------------

    // A row is one admission cycle: {unicast[3:0], multicast[3:0], fields}.
    // Rows leave in order, one a cycle, and only when every FIFO can take
    // its share. The two skid rows stand in for headroom in each of the
    // nine FIFOs, which the stale ready would otherwise need.
    wire [255:0] input_row = {lane_unicast, lane_accept, lane_fields};

    // The input row is counted and fitted with its multicasts before the
    // tag check, which keeps the check off the dispatch path. A row of
    // dropped multicasts only passes through empty.
    wire         input_any = |{lane_unicast, lane_multicast};

    reg  [1:0]   skid_count;
    reg          skid_head;
    wire [255:0] skid_row [0:1];
    wire         dispatch;

    wire skid_empty = (skid_count == 2'd0);
    wire push = input_any & ~(skid_empty & dispatch);
    wire pop = ~skid_empty & dispatch;
    wire skid_tail = skid_head ^ skid_count[0];

    genvar slot;
    generate
        for (slot = 0; slot < 2; slot = slot + 1) begin : skid
            wire         slot_write = push & (skid_tail == slot);
            wire         slot_clk;
            reg  [255:0] row;

            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (slot_write),
                .test_mode (test_mode),
                .gclk      (slot_clk)
            );

            // A row waits here for several cycles, so it loads only with
            // its write even when test_mode opens the gate
            always @(posedge slot_clk) begin
                if (slot_write) begin
                    row <= input_row;
                end
            end

            assign skid_row[slot] = row;
        end
    endgenerate

    wire [1:0] skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

    always @(posedge clk) begin
        if (reset) begin
            skid_count <= 2'd0;
            skid_head <= 1'b0;
        end else begin
            skid_count <= skid_count_next;
            skid_head <= skid_head ^ pop;
        end
    end

    // A row admitted this cycle lands in the input registers and may have
    // to join the skid in the next one.
    assign dispatch_room = ({1'b0, skid_count_next} + {2'b0, admitting}) <= 3'd1;

    // ------------------------------------------------------------------
    // Head row
    // ------------------------------------------------------------------

    wire [255:0] head_row = skid_empty ? input_row : skid_row[skid_head];
    wire [3:0]   head_unicast = head_row[255:252];
    wire [3:0]   head_multicast = head_row[251:248];
    wire [247:0] head_fields = head_row[247:0];

    // Field bit b holds descriptor bit b + 2 from bit 18 up
    wire [207:0] unicast_data;
    wire [243:0] multicast_data;
    wire [11:0]  lane_slice;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : fields
            wire [61:0] field = head_fields[62*lane +: 62];
            wire        type_unused = field[61];

            assign lane_slice[3*lane +: 3] = field[51:49];
            assign unicast_data[52*lane +: 52] = {field[48:47], field[60:58], field[46:0]};
            assign multicast_data[61*lane +: 61] = {field[57:47], field[60:58], field[46:0]};
        end
    endgenerate

    // ------------------------------------------------------------------
    // Unicast FIFOs and uc_ registers
    // ------------------------------------------------------------------

    // The slice takes a unicast every cycle, so a FIFO that holds any entry
    // or takes one also gives one up in the same cycle.
    localparam [4:0] UNICAST_LIMIT = UNICAST_DEPTH + 1;

    wire [7:0] unicast_fits;

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : unicast
            wire [3:0]  write_valid;
            wire [2:0]  write_count;
            wire        head_valid;
            wire [51:0] head_data;
            wire [4:0]  count;
            wire        data_clk;
            reg  [51:0] data;

            assign write_valid[0] = head_unicast[0] & (lane_slice[2:0] == slice);
            assign write_valid[1] = head_unicast[1] & (lane_slice[5:3] == slice);
            assign write_valid[2] = head_unicast[2] & (lane_slice[8:6] == slice);
            assign write_valid[3] = head_unicast[3] & (lane_slice[11:9] == slice);
            assign write_count = {2'b0, write_valid[0]} + {2'b0, write_valid[1]} + {2'b0, write_valid[2]} + {2'b0, write_valid[3]};

            assign unicast_fits[slice] = (count + {2'b0, write_count}) <= UNICAST_LIMIT;

            mqm_lane_fifo #(
                .WIDTH  (52),
                .DEPTH  (UNICAST_DEPTH),
                .BYPASS (1)
            ) u_fifo (
                .clk          (clk),
                .reset        (reset),
                .test_mode    (test_mode),
                .write_valid  (write_valid),
                .write_enable (dispatch),
                .write_data   (unicast_data),
                .pop          (1'b1),
                .head_valid   (head_valid),
                .head_data    (head_data),
                .count        (count)
            );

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

    localparam [4:0] MULTICAST_LIMIT = MULTICAST_DEPTH;

    wire        multicast_head_valid;
    wire [60:0] multicast_head;
    wire [4:0]  multicast_count;
    wire        broadcast;

    wire [3:0] fit_multicast = skid_empty ? lane_multicast : head_multicast;
    wire [2:0] multicast_writes = {2'b0, fit_multicast[0]} + {2'b0, fit_multicast[1]} + {2'b0, fit_multicast[2]} + {2'b0, fit_multicast[3]};
    wire       multicast_fits = (multicast_count + {2'b0, multicast_writes}) <= MULTICAST_LIMIT;

    mqm_lane_fifo #(
        .WIDTH  (61),
        .DEPTH  (MULTICAST_DEPTH),
        .BYPASS (0)
    ) u_multicast_fifo (
        .clk          (clk),
        .reset        (reset),
        .test_mode    (test_mode),
        .write_valid  (head_multicast),
        .write_enable (dispatch),
        .write_data   (multicast_data),
        .pop          (broadcast),
        .head_valid   (multicast_head_valid),
        .head_data    (multicast_head),
        .count        (multicast_count)
    );

    assign dispatch = (~skid_empty | input_any) & (&unicast_fits) & multicast_fits;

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
