// ---------------------------------------------------------------------
// mqm_enqueue_events.v
// Enqueue event registers for the egress port
// ---------------------------------------------------------------------

module mqm_enqueue_events (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_mode,
    input  wire [7:0]  slice_enq_valid,
    input  wire [39:0] slice_enq_queue,
    output reg  [7:0]  eg_enq_valid,
    output wire [39:0] eg_enq_queue
);

    // The slice pins load the port registers directly, which is what keeps
    // a unicast's event on the port four cycles after its admission.
    always @(posedge clk) begin
        if (reset) begin
            eg_enq_valid <= 8'd0;
        end else begin
            eg_enq_valid <= slice_enq_valid;
        end
    end

    genvar slice;
    generate
        for (slice = 0; slice < 8; slice = slice + 1) begin : event_queue
            wire       queue_clk;
            reg  [4:0] queue;

            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (reset | slice_enq_valid[slice]),
                .test_mode (test_mode),
                .gclk      (queue_clk)
            );

            always @(posedge queue_clk) begin
                if (reset) begin
                    queue <= 5'd0;
                end else begin
                    queue <= slice_enq_queue[5*slice +: 5];
                end
            end

            assign eg_enq_queue[5*slice +: 5] = queue;
        end
    endgenerate

endmodule
