// ---------------------------------------------------------------------
// mqm_clock_gate.v
// Clock gate wrapper around the kit's integrated cell
// ---------------------------------------------------------------------

module mqm_clock_gate (
    input  wire clk,
    input  wire enable,
    input  wire test_mode,
    output wire gclk
);

    // The cell latches its enable while clk is low, so a register behind it
    // sees the enable of the previous cycle's second half.
    ICGx2_ASAP7_75t_R u_cell (
        .CLK  (clk),
        .ENA  (enable),
        .SE   (test_mode),
        .GCLK (gclk)
    );

endmodule
