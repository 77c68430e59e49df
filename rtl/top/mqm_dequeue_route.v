// ---------------------------------------------------------------------
// mqm_dequeue_route.v
// Dequeue lanes, request FIFOs and slice issue
// ---------------------------------------------------------------------

module mqm_dequeue_route #(
    parameter REQUEST_DEPTH = 16
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_mode,
    input  wire [3:0]  eg_deq_valid,
    input  wire [31:0] eg_deq_queue,
    input  wire [15:0] eg_deq_tag,
    output reg  [3:0]  eg_deq_ready,
    input  wire        core_ready,
    output reg  [7:0]  deq_valid,
    output wire [39:0] deq_queue,
    output wire [47:0] deq_tag
);

    // ------------------------------------------------------------------
    // Input registers
    // ------------------------------------------------------------------

    wire [3:0] handshake = eg_deq_valid & eg_deq_ready;
    reg  [3:0] lane_valid;

    always @(posedge clk) begin
        if (reset) begin
            lane_valid <= 4'd0;
        end else begin
            lane_valid <= handshake;
        end
    end

    // Each request carries {lane, egress tag, local queue} from here on
    wire [43:0] lane_request;
    wire [11:0] lane_slice;

    genvar lane;
    generate
        for (lane = 0; lane < 4; lane = lane + 1) begin : input_lane
            localparam [1:0] LANE = lane;

            wire        lane_clk;
            reg  [11:0] fields;

            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (handshake[lane]),
                .test_mode (test_mode),
                .gclk      (lane_clk)
            );

            always @(posedge lane_clk) begin
                fields <= {eg_deq_tag[4*lane +: 4], eg_deq_queue[8*lane +: 8]};
            end

            assign lane_slice[3*lane +: 3] = fields[7:5];
            assign lane_request[11*lane +: 11] = {LANE, fields[11:8], fields[4:0]};
        end
    endgenerate

    // ------------------------------------------------------------------
    // Request FIFOs
    // ------------------------------------------------------------------

    // Sends can wait, so a FIFO keeps room for two more cycles of four
    localparam [4:0] REQUEST_LIMIT = REQUEST_DEPTH - 8;

    wire [7:0]  request_valid;
    wire [87:0] request_data;
    wire [7:0]  request_room;
    wire [7:0]  send;

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : request
            wire [3:0] write_valid;
            wire [2:0] write_count;
            wire [4:0] count;

            assign write_valid[0] = lane_valid[0] & (lane_slice[2:0] == slice);
            assign write_valid[1] = lane_valid[1] & (lane_slice[5:3] == slice);
            assign write_valid[2] = lane_valid[2] & (lane_slice[8:6] == slice);
            assign write_valid[3] = lane_valid[3] & (lane_slice[11:9] == slice);
            assign write_count = {2'b0, write_valid[0]} + {2'b0, write_valid[1]} + {2'b0, write_valid[2]} + {2'b0, write_valid[3]};

            assign request_room[slice] = (count + {2'b0, write_count}) <= REQUEST_LIMIT;

            mqm_lane_fifo #(
                .WIDTH  (11),
                .DEPTH  (REQUEST_DEPTH),
                .BYPASS (1)
            ) u_fifo (
                .clk          (clk),
                .reset        (reset),
                .test_mode    (test_mode),
                .write_valid  (write_valid),
                .write_enable (1'b1),
                .write_data   (lane_request),
                .pop          (send[slice]),
                .head_valid   (request_valid[slice]),
                .head_data    (request_data[11*slice +: 11]),
                .count        (count)
            );
        end
    endgenerate

    // ------------------------------------------------------------------
    // Issue, at most four slices a cycle
    // ------------------------------------------------------------------

    // Every slice answers exactly three cycles after its deq_ pins, so
    // four sends a cycle give at most four responses a cycle, and the
    // merge never has to hold one back. Each FIFO head counts the ready
    // heads ahead of it in round-robin order and goes when that is below 4.
    reg  [2:0] issue_pointer;
    reg  [2:0] rank [0:7];
    reg  [3:0] ahead [0:7];
    reg  [2:0] last_send;
    reg        fourth_send;
    integer    source;
    integer    other;

    always @* begin
        for (source = 0; source < 8; source = source + 1) begin
            rank[source] = source[2:0] - issue_pointer;
        end
        for (source = 0; source < 8; source = source + 1) begin
            ahead[source] = 4'd0;
            for (other = 0; other < 8; other = other + 1) begin
                if (request_valid[other] && rank[other] < rank[source]) begin
                    ahead[source] = ahead[source] + 4'd1;
                end
            end
        end
        last_send = 3'd0;
        fourth_send = 1'b0;
        for (source = 0; source < 8; source = source + 1) begin
            if (request_valid[source] && ahead[source] == 4'd3) begin
                last_send = source[2:0];
                fourth_send = 1'b1;
            end
        end
    end

    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : issue
            wire data_clk;
            reg  [10:0] data;

            assign send[slice] = request_valid[slice] & (ahead[slice] < 4'd4);

            mqm_clock_gate u_data_gate (
                .clk       (clk),
                .enable    (send[slice]),
                .test_mode (test_mode),
                .gclk      (data_clk)
            );

            always @(posedge data_clk) begin
                data <= request_data[11*slice +: 11];
            end

            assign deq_tag[6*slice +: 6] = data[10:5];
            assign deq_queue[5*slice +: 5] = data[4:0];
        end
    endgenerate

    // The pointer moves past the fourth send, so a slice left out this
    // cycle is ahead of it in the next.
    always @(posedge clk) begin
        if (reset) begin
            issue_pointer <= 3'd0;
            deq_valid <= 8'd0;
            eg_deq_ready <= 4'd0;
        end else begin
            if (fourth_send) begin
                issue_pointer <= last_send + 3'd1;
            end
            deq_valid <= send;
            eg_deq_ready <= {4{core_ready & (&request_room)}};
        end
    end

endmodule
