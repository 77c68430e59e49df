// ---------------------------------------------------------------------
// free_list_m98.v
// Free list with mutant 98, pool nodes written in reset
// ---------------------------------------------------------------------

module free_list_m98 #(
    parameter NODES = 1024
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        allocate,
    output wire        node_ready,
    output wire [9:0]  node,
    input  wire        freed_valid,
    input  wire [9:0]  freed_node,
    output reg  [10:0] free_count,
    output wire        busy,
    output wire [3:0]    probe_valid,
    output wire [39:0]   probe_nodes,
    output wire [3:0]    probe_group,
    output wire [1023:0] probe_bitmap,
    output wire [111:0]  probe_counts
);

    // =================================================================
    // Priority encoders and masks
    // =================================================================

    function [2:0] first_of_eight;
        input [7:0] bits;
        begin
            casez (bits)
                8'b???????1: first_of_eight = 3'd0;
                8'b??????10: first_of_eight = 3'd1;
                8'b?????100: first_of_eight = 3'd2;
                8'b????1000: first_of_eight = 3'd3;
                8'b???10000: first_of_eight = 3'd4;
                8'b??100000: first_of_eight = 3'd5;
                8'b?1000000: first_of_eight = 3'd6;
                default:     first_of_eight = 3'd7;
            endcase
        end
    endfunction

    function [3:0] first_of_sixteen;
        input [15:0] bits;
        begin
            if (|bits[7:0]) begin
                first_of_sixteen = {1'b0, first_of_eight(bits[7:0])};
            end else begin
                first_of_sixteen = {1'b1, first_of_eight(bits[15:8])};
            end
        end
    endfunction

    // Nodes that exist, and nodes that are free after reset
    function [63:0] group_mask;
        input integer group;
        input integer lowest;
        integer offset;
        begin
            for (offset = 0; offset < 64; offset = offset + 1) begin
                group_mask[offset] = (64 * group + offset >= lowest) && (64 * group + offset < NODES);
            end
        end
    endfunction

    function [6:0] ones;
        input [63:0] bits;
        integer offset;
        begin
            ones = 7'd0;
            for (offset = 0; offset < 64; offset = offset + 1) begin
                ones = ones + {6'd0, bits[offset]};
            end
        end
    endfunction

    // Every queue holds one node as its empty tail from reset on
    localparam integer FREE_AT_RESET = NODES - 32;

    integer index;
    integer slot;

    // =================================================================
    // Pool state
    // =================================================================

    wire        pool_clk;
    reg  [3:0]  pool_valid;
    reg  [39:0] pool_nodes;
    reg  [3:0]  search_group;

    reg  [1:0]  take_index;
    reg  [1:0]  low_empty_index;
    reg  [1:0]  high_empty_index;
    reg  [2:0]  empty_slots;

    always @* begin
        take_index       = 2'd0;
        low_empty_index  = 2'd0;
        high_empty_index = 2'd0;
        empty_slots      = 3'd0;
        for (index = 3; index >= 0; index = index - 1) begin
            if (pool_valid[index]) begin
                take_index = index[1:0];
            end else begin
                low_empty_index = index[1:0];
            end
        end
        for (index = 0; index < 4; index = index + 1) begin
            if (!pool_valid[index]) begin
                high_empty_index = index[1:0];
                empty_slots      = empty_slots + 3'd1;
            end
        end
    end

    assign node_ready = |pool_valid;
    assign node       = pool_nodes[10 * take_index +: 10];

    // Freed nodes go straight back to the pool while it has a slot
    wire freed_to_pool   = freed_valid && empty_slots != 3'd0;
    wire freed_to_bitmap = freed_valid && empty_slots == 3'd0;
    wire claim_room      = freed_to_pool ? empty_slots >= 3'd2 : empty_slots != 3'd0;

    // =================================================================
    // Search, second stage: first free node of the chosen group
    // =================================================================

    wire [1023:0] bitmap;
    wire [111:0]  group_counts;

    wire [63:0] search_word = bitmap[64 * search_group +: 64];
    reg  [7:0]  byte_any;

    always @* begin
        for (index = 0; index < 8; index = index + 1) begin
            byte_any[index] = |search_word[8 * index +: 8];
        end
    end

    wire [2:0] search_byte  = first_of_eight(byte_any);
    wire [7:0] search_bits  = search_word[8 * search_byte +: 8];
    wire [2:0] search_bit   = first_of_eight(search_bits);
    wire       search_found = |byte_any;
    wire       claim        = search_found && claim_room;
    wire [9:0] claim_node   = {search_group, search_byte, search_bit};

    // =================================================================
    // Search, first stage: pick a group
    // =================================================================

    // A group with two or more free nodes is preferred, because the second
    // stage may be taking one from it in this same cycle. A group with one
    // is used only when no such group is left.
    reg [15:0] group_any;
    reg [15:0] group_multiple;

    always @* begin
        for (index = 0; index < 16; index = index + 1) begin
            group_any[index]      = |group_counts[7 * index +: 7];
            group_multiple[index] = |group_counts[7 * index + 1 +: 6];
        end
    end

    wire [3:0] next_group = |group_multiple ? first_of_sixteen(group_multiple) : first_of_sixteen(group_any);
    wire       bitmap_any = |group_any;

    // =================================================================
    // Bitmap groups
    // =================================================================

    genvar group;
    generate
        for (group = 0; group < 16; group = group + 1) begin : g_group
            localparam [3:0]  GROUP      = group;
            localparam [63:0] USED       = group_mask(group, 0);
            localparam [63:0] FREE       = group_mask(group, 32);
            localparam [6:0]  FREE_COUNT = ones(FREE);

            wire claim_here = claim && search_group == GROUP;
            wire freed_here = freed_to_bitmap && freed_node[9:6] == GROUP;
            wire group_clk;

            reg [63:0] word;
            reg [6:0]  count;

            wire [63:0] set_mask   = freed_here ? (64'd1 << freed_node[5:0]) : 64'd0;
            wire [63:0] clear_mask = claim_here ? (64'd1 << claim_node[5:0]) : 64'd0;
            wire [6:0]  count_up   = count + 7'd1;
            wire [6:0]  count_down = count - 7'd1;

            mqm_clock_gate u_gate (
                .clk       (clk),
                .enable    (!rst_n || claim_here || freed_here),
                .test_mode (test_mode),
                .gclk      (group_clk)
            );

            always @(posedge group_clk) begin
                if (!rst_n) begin
                    word  <= FREE;
                    count <= FREE_COUNT;
                end else begin
                    word <= (word | set_mask) & ~clear_mask & USED;
                    if (freed_here && !claim_here) begin
                        count <= count_up;
                    end else if (claim_here && !freed_here) begin
                        count <= count_down;
                    end
                end
            end

            assign bitmap[64 * group +: 64]     = word;
            assign group_counts[7 * group +: 7] = count;
        end
    endgenerate

    // =================================================================
    // Pool, search stage and count
    // =================================================================

    assign busy = pool_valid != 4'b1111 && bitmap_any;

    mqm_clock_gate u_pool_gate (
        .clk       (clk),
        .enable    (!rst_n || busy || freed_valid || allocate),
        .test_mode (test_mode),
        .gclk      (pool_clk)
    );

    always @(posedge pool_clk) begin
        if (!rst_n) begin
            pool_valid   <= 4'd0;
            search_group <= 4'd0;
            free_count   <= FREE_AT_RESET[10:0];
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (freed_to_pool && low_empty_index == slot[1:0]) begin
                    pool_nodes[10 * slot +: 10] <= freed_node;
                end else if (claim && high_empty_index == slot[1:0]) begin
                    pool_nodes[10 * slot +: 10] <= claim_node;
                end
            end
        end else begin
            search_group <= next_group;
            free_count   <= free_count + {10'd0, freed_valid} - {10'd0, allocate};
            for (slot = 0; slot < 4; slot = slot + 1) begin
                if (freed_to_pool && low_empty_index == slot[1:0]) begin
                    pool_valid[slot]            <= 1'b1;
                    pool_nodes[10 * slot +: 10] <= freed_node;
                end else if (claim && high_empty_index == slot[1:0]) begin
                    pool_valid[slot]            <= 1'b1;
                    pool_nodes[10 * slot +: 10] <= claim_node;
                end else if (allocate && take_index == slot[1:0]) begin
                    pool_valid[slot] <= 1'b0;
                end
            end
        end
    end

    assign probe_valid  = pool_valid;
    assign probe_nodes  = pool_nodes;
    assign probe_group  = search_group;
    assign probe_bitmap = bitmap;
    assign probe_counts = group_counts;

endmodule
