// ---------------------------------------------------------------------
// mqm_clock_divider.v
// Divide-by-two AXI clock and its phase
// ---------------------------------------------------------------------

module mqm_clock_divider (
    input  wire clk,
    input  wire reset,
    input  wire test_mode,
    output wire axi_clk,
    output reg  axi_phase,
    output reg  axi_edge
);

    reg div_open;

    // div_open and axi_edge share one next state. axi_edge feeds the core
    // logic, so it does not load the gate's enable. With test_mode high the
    // gate passes every pulse, so both stay high and every core_clk edge
    // counts as an axi_clk edge.
    always @(posedge clk) begin
        if (reset) begin
            div_open <= 1'b1;
            axi_edge <= 1'b1;
        end else begin
            div_open <= ~div_open | test_mode;
            axi_edge <= ~div_open | test_mode;
        end
    end

    mqm_clock_gate u_gate (
        .clk       (clk),
        .enable    (div_open),
        .test_mode (test_mode),
        .gclk      (axi_clk)
    );

    // The phase output changes only on axi_clk edges, so it meets the AXI
    // budget and can still be sampled on every core_clk edge.
    always @(posedge axi_clk) begin
        if (reset) begin
            axi_phase <= 1'b0;
        end else begin
            axi_phase <= ~axi_phase;
        end
    end

endmodule
