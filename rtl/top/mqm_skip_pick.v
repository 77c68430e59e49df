// ---------------------------------------------------------------------
// mqm_skip_pick.v
// Skip report pick and grant toggles
// ---------------------------------------------------------------------

module mqm_skip_pick (
    input  wire        clk,
    input  wire        reset,
    input  wire        test_mode,
    input  wire [7:0]  report_toggle,
    input  wire [63:0] report_tag,
    output reg  [7:0]  grant_toggle,
    output reg         skip_valid,
    output reg  [7:0]  skip_tag
);

    // A report waits while its toggle differs from the slice's grant
    // toggle. The grant flips at once, so a report is never taken twice
    // however many cycles the slice needs to see the grant.
    wire [7:0] waiting = report_toggle ^ grant_toggle;

    // ------------------------------------------------------------------
    // Round-robin pick
    // ------------------------------------------------------------------

    reg  [2:0]  pointer;
    /* verilator lint_off UNUSEDSIGNAL */
    wire [15:0] doubled = {waiting, waiting} >> pointer;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [7:0]  rotated = doubled[7:0];

    reg  [2:0]  offset;
    integer     bit_index;

    always @* begin
        offset = 3'd0;
        for (bit_index = 7; bit_index >= 0; bit_index = bit_index - 1) begin
            if (rotated[bit_index]) begin
                offset = bit_index[2:0];
            end
        end
    end

    wire       found  = |waiting;
    wire [2:0] picked = pointer + offset;

    // ------------------------------------------------------------------
    // Grant and skip registers
    // ------------------------------------------------------------------

    wire pick_clk;

    mqm_clock_gate u_pick_gate (
        .clk       (clk),
        .enable    (reset | found | skip_valid),
        .test_mode (test_mode),
        .gclk      (pick_clk)
    );

    always @(posedge pick_clk) begin
        if (reset) begin
            grant_toggle <= 8'd0;
            skip_valid <= 1'b0;
            pointer <= 3'd0;
        end else begin
            skip_valid <= found;
            if (found) begin
                grant_toggle[picked] <= ~grant_toggle[picked];
                pointer <= picked + 3'd1;
            end
        end
    end

    always @(posedge pick_clk) begin
        if (found) begin
            skip_tag <= report_tag[8*picked +: 8];
        end
    end

endmodule
