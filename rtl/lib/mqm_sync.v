// ---------------------------------------------------------------------
// mqm_sync.v
// Two-stage synchronizer for a single asynchronous bit
// ---------------------------------------------------------------------

module mqm_sync (
    input  wire clk,
    input  wire in,
    output wire out
);

    reg stage1;
    reg stage2;

    always @(posedge clk) begin
        stage1 <= in;
        stage2 <= stage1;
    end

    assign out = stage2;

endmodule
