// ---------------------------------------------------------------------
// mqm_reset_control.v
// Reset synchronizers and registered reset copies
// ---------------------------------------------------------------------

module mqm_reset_control (
    input  wire       clk,
    input  wire       rst_n,
    input  wire       axi_rst_n,
    output reg  [7:0] slice_rst_n,
    output reg        admission_reset,
    output reg        dispatch_reset,
    output reg        fanout_reset,
    output reg        dequeue_reset,
    output reg        merge_reset,
    output reg        config_reset,
    output wire       core_reset_soon,
    output reg        axi_reset
);

    wire core_sync_n;
    wire axi_sync_n;
    reg  core_reset_early;

    mqm_sync u_core_sync (
        .clk (clk),
        .in  (rst_n),
        .out (core_sync_n)
    );

    mqm_sync u_axi_sync (
        .clk (clk),
        .in  (axi_rst_n),
        .out (axi_sync_n)
    );

    // ------------------------------------------------------------------
    // Core reset copies
    // ------------------------------------------------------------------

    // The extra stage lets the ready logic see a core reset two cycles
    // before the copies take it, so no port accepts into logic in reset.
    always @(posedge clk) begin
        core_reset_early <= ~core_sync_n;
    end

    assign core_reset_soon = core_reset_early | ~core_sync_n;

    always @(posedge clk) begin
        slice_rst_n <= {8{~core_reset_early}};
        admission_reset <= core_reset_early;
        dispatch_reset <= core_reset_early;
        fanout_reset <= core_reset_early;
        dequeue_reset <= core_reset_early;
        merge_reset <= core_reset_early;
        config_reset <= core_reset_early;
    end

    // ------------------------------------------------------------------
    // AXI reset copy
    // ------------------------------------------------------------------

    always @(posedge clk) begin
        axi_reset <= ~axi_sync_n;
    end

endmodule
