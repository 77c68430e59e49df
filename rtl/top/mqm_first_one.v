// ---------------------------------------------------------------------
// mqm_first_one.v
// Lowest set bit of a 256-bit vector
// ---------------------------------------------------------------------

module mqm_first_one (
    input  wire [255:0] vector,
    output wire         found,
    output wire [7:0]   index
);

    // ------------------------------------------------------------------
    // First set bit within each group of 16
    // ------------------------------------------------------------------

    wire [15:0] group_any;
    wire [63:0] group_index;

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : group_scan
            wire [15:0] bits = vector[16*group +: 16];

            assign group_any[group] = |bits;
            assign group_index[4*group +: 4] = first_of_16(bits[14:0]);
        end
    endgenerate

    // ------------------------------------------------------------------
    // First group, then its own index
    // ------------------------------------------------------------------

    wire [3:0] first_group = first_of_16(group_any[14:0]);

    assign found = |group_any;
    assign index = {first_group, group_index[4*first_group +: 4]};

    // Halving search over bits 14:0. It returns 15 when they are all clear,
    // so bit 15 needs no input.
    function [3:0] first_of_16;
        input [14:0] bits;
        reg   [6:0]  half;
        reg   [2:0]  quarter;
        begin
            first_of_16[3] = ~|bits[7:0];
            half = first_of_16[3] ? bits[14:8] : bits[6:0];
            first_of_16[2] = ~|half[3:0];
            quarter = first_of_16[2] ? half[6:4] : half[2:0];
            first_of_16[1] = ~|quarter[1:0];
            first_of_16[0] = first_of_16[1] ? ~quarter[2] : ~quarter[0];
        end
    endfunction

endmodule
