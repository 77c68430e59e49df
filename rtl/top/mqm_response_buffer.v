// ---------------------------------------------------------------------
// mqm_response_buffer.v
// Per-slice response FIFO with bypass
// ---------------------------------------------------------------------

module mqm_response_buffer #(
    parameter WIDTH = 66,
    parameter DEPTH = 6
) (
    input  wire             clk,
    input  wire             reset,
    input  wire             test_mode,
    input  wire             write_valid,
    input  wire [WIDTH-1:0] write_data,
    input  wire             pop,
    output wire             head_valid,
    output wire [WIDTH-1:0] head_data
);

    reg  [2:0] write_pointer;
    reg  [2:0] read_pointer;
    reg  [3:0] count;

    // ------------------------------------------------------------------
    // Storage
    // ------------------------------------------------------------------

    wire [DEPTH*WIDTH-1:0] stored;

    genvar entry;
    generate
        for (entry = 0; entry < DEPTH; entry = entry + 1) begin : storage
            wire             entry_clk;
            reg  [WIDTH-1:0] data;

            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (write_valid & (write_pointer == entry)),
                .test_mode (test_mode),
                .gclk      (entry_clk)
            );

            always @(posedge entry_clk) begin
                data <= write_data;
            end

            assign stored[entry*WIDTH +: WIDTH] = data;
        end
    endgenerate

    // ------------------------------------------------------------------
    // Head and pointers
    // ------------------------------------------------------------------

    // Every response is stored, and a bypassed one is read past at once,
    // so the write side never waits for the merge decision.
    wire empty = (count == 4'd0);
    wire take = head_valid & pop;

    assign head_valid = ~empty | write_valid;
    assign head_data = empty ? write_data : stored[read_pointer*WIDTH +: WIDTH];

    wire control_clk;

    mqm_clock_gate u_control_gate (
        .clk       (clk),
        .enable    (reset | ~empty | write_valid),
        .test_mode (test_mode),
        .gclk      (control_clk)
    );

    always @(posedge control_clk) begin
        if (reset) begin
            write_pointer <= 3'd0;
            read_pointer <= 3'd0;
            count <= 4'd0;
        end else begin
            if (write_valid) begin
                write_pointer <= (write_pointer == DEPTH - 1) ? 3'd0 : write_pointer + 3'd1;
            end
            if (take) begin
                read_pointer <= (read_pointer == DEPTH - 1) ? 3'd0 : read_pointer + 3'd1;
            end
            count <= count + {3'b0, write_valid} - {3'b0, take};
        end
    end

endmodule
