// ---------------------------------------------------------------------
// mqm_dequeue_route.v
// Dequeue lanes, request FIFOs and response reservations
// ---------------------------------------------------------------------

module mqm_dequeue_route #(
    parameter REQUEST_DEPTH  = 16,
    parameter RESPONSE_DEPTH = 6
) (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_mode,
    input  wire [3:0]  eg_deq_valid,
    input  wire [31:0] eg_deq_queue,
    input  wire [15:0] eg_deq_tag,
    output reg  [3:0]  eg_deq_ready,
    input  wire        core_ready,
    input  wire [7:0]  credit_return,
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
    // Request FIFOs, reservations and deq_ registers
    // ------------------------------------------------------------------

    localparam [2:0] CREDIT_START = RESPONSE_DEPTH;

    wire [7:0] request_room;

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : request
            wire [3:0]  write_valid;
            wire        head_valid;
            wire [10:0] head_data;
            wire [4:0]  level;
            wire        data_clk;
            reg  [10:0] data;
            reg  [2:0]  credit;

            assign write_valid[0] = lane_valid[0] & (lane_slice[2:0] == slice);
            assign write_valid[1] = lane_valid[1] & (lane_slice[5:3] == slice);
            assign write_valid[2] = lane_valid[2] & (lane_slice[8:6] == slice);
            assign write_valid[3] = lane_valid[3] & (lane_slice[11:9] == slice);

            // A credit returned last cycle can be spent in this one
            wire reserve_ok = (credit != 3'd0) | credit_return[slice];
            wire send = head_valid & reserve_ok;

            mqm_lane_fifo #(
                .WIDTH  (11),
                .DEPTH  (REQUEST_DEPTH),
                .BYPASS (1)
            ) u_fifo (
                .clk         (clk),
                .reset       (reset),
                .test_mode   (test_mode),
                .write_valid (write_valid),
                .write_data  (lane_request),
                .pop         (reserve_ok),
                .head_valid  (head_valid),
                .head_data   (head_data),
                .level       (level)
            );

            // Sends wait for credits, so a FIFO keeps room for eight writes
            assign request_room[slice] = (level <= REQUEST_DEPTH - 8);

            always @(posedge clk) begin
                if (reset) begin
                    credit <= CREDIT_START;
                    deq_valid[slice] <= 1'b0;
                end else begin
                    credit <= credit + {2'b0, credit_return[slice]} - {2'b0, send};
                    deq_valid[slice] <= send;
                end
            end

            mqm_clock_gate u_data_gate (
                .clk       (clk),
                .enable    (send),
                .test_mode (test_mode),
                .gclk      (data_clk)
            );

            always @(posedge data_clk) begin
                data <= head_data;
            end

            assign deq_tag[6*slice +: 6] = data[10:5];
            assign deq_queue[5*slice +: 5] = data[4:0];
        end
    endgenerate

    // ------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        if (reset) begin
            eg_deq_ready <= 4'd0;
        end else begin
            eg_deq_ready <= {4{core_ready & (&request_room)}};
        end
    end

endmodule
