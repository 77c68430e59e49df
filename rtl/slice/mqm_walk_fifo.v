// ---------------------------------------------------------------------
// mqm_walk_fifo.v
// Eight-entry FIFO of accepted multicast walks
// ---------------------------------------------------------------------

module mqm_walk_fifo (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        push,
    input  wire [65:0] push_entry,
    input  wire        pop,
    output wire        nonempty,
    output wire        full,
    output wire [65:0] head_entry
);

    reg  [2:0]   write_pointer;
    reg  [2:0]   read_pointer;
    reg  [3:0]   count;
    wire [527:0] entries;

    assign nonempty   = count != 4'd0;
    assign full       = count[3];
    assign head_entry = entries[66 * read_pointer +: 66];

    // Pointers
    always @(posedge clk) begin
        if (!rst_n) begin
            write_pointer <= 3'd0;
            read_pointer  <= 3'd0;
            count         <= 4'd0;
        end else begin
            if (push) begin
                write_pointer <= write_pointer + 3'd1;
            end
            if (pop) begin
                read_pointer <= read_pointer + 3'd1;
            end
            count <= count + {3'd0, push} - {3'd0, pop};
        end
    end

    // Storage
    genvar slot;
    generate
        for (slot = 0; slot < 8; slot = slot + 1) begin : g_slot
            localparam [2:0] SLOT = slot;

            reg  [65:0] entry;
            wire        slot_clk;
            wire        slot_write = push && write_pointer == SLOT;

            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (slot_write),
                .test_mode (test_mode),
                .gclk      (slot_clk)
            );

            always @(posedge slot_clk) begin
                if (slot_write) begin
                    entry <= push_entry;
                end
            end

            assign entries[66 * slot +: 66] = entry;
        end
    endgenerate

endmodule
