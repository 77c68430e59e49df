// ---------------------------------------------------------------------
// miter_strict.sv
// Same miter over every slot, which must fail
// ---------------------------------------------------------------------

module miter (
    input wire       clk,
    input wire       rst_n,
    input wire       allocate,
    input wire       freed_valid,
    input wire [9:0] freed_node
);
    wire [9:0]    node_a, node_b;
    wire          ready_a, ready_b, busy_a, busy_b;
    wire [10:0]   count_a, count_b;
    wire [3:0]    valid_a, valid_b, group_a, group_b;
    wire [39:0]   nodes_a, nodes_b;
    wire [1023:0] bitmap_a, bitmap_b;
    wire [111:0]  counts_a, counts_b;

    free_list_real a (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .allocate(allocate), .node_ready(ready_a),
        .node(node_a), .freed_valid(freed_valid), .freed_node(freed_node), .free_count(count_a), .busy(busy_a),
        .probe_valid(valid_a), .probe_nodes(nodes_a), .probe_group(group_a), .probe_bitmap(bitmap_a), .probe_counts(counts_a));
    free_list_m98 b (.clk(clk), .rst_n(rst_n), .test_mode(1'b0), .allocate(allocate), .node_ready(ready_b),
        .node(node_b), .freed_valid(freed_valid), .freed_node(freed_node), .free_count(count_b), .busy(busy_b),
        .probe_valid(valid_b), .probe_nodes(nodes_b), .probe_group(group_b), .probe_bitmap(bitmap_b), .probe_counts(counts_b));

    reg started = 1'b0;
    always @(posedge clk) started <= 1'b1;

    // the slice allocates only a node that the pool offers
    always @* begin
        if (!started) assume (!rst_n);
        assume (!allocate || ready_a);
    end

    integer slot;
    always @* begin
        if (started) begin
            assert (ready_a == ready_b);
            assert (!ready_a || node_a == node_b);
            assert (count_a == count_b);
            assert (busy_a == busy_b);
            assert (valid_a == valid_b);
            assert (group_a == group_b);
            assert (bitmap_a == bitmap_b);
            assert (counts_a == counts_b);
            for (slot = 0; slot < 4; slot = slot + 1) begin
                assert (nodes_a[10 * slot +: 10] == nodes_b[10 * slot +: 10]);
            end
        end
    end
endmodule
