// ---------------------------------------------------------------------
// gate.v
// Clock gate held open for the proof
// ---------------------------------------------------------------------

module mqm_clock_gate (input wire clk, input wire enable, input wire test_mode, output wire gclk);
    assign gclk = clk;
endmodule
