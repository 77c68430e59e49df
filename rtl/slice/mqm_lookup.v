// ---------------------------------------------------------------------
// mqm_lookup.v
// Multicast group lookup, node reservation and credits
// ---------------------------------------------------------------------

module mqm_lookup #(
    parameter NODES = 1024
) (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         test_mode,
    input  wire         request_valid,
    input  wire [10:0]  request_group,
    input  wire [2:0]   request_class,
    input  wire [46:0]  request_payload,
    input  wire         config_enable,
    input  wire         config_write,
    input  wire [7:0]   config_address,
    output wire         head_enable,
    output wire         head_write,
    output wire [7:0]   head_address,
    input  wire [127:0] head_data,
    input  wire         node_allocate,
    input  wire         node_freed,
    input  wire         replica_append,
    output wire         spare_nonzero,
    input  wire         walk_full,
    input  wire         walk_pop,
    output wire         walk_push,
    output wire [65:0]  walk_entry,
    output reg          lookup_valid,
    output wire         drop,
    output reg  [4:0]   cnt_count,
    output reg          mc_credit,
    output reg          uc_node_low,
    output wire         busy
);

    // Every queue holds one node as its empty tail from reset on
    localparam integer FREE_AT_RESET = NODES - 32;

    reg  [2:0]  lookup_lane;
    reg  [2:0]  lookup_class;
    reg  [46:0] lookup_payload;
    reg  [10:0] spare_count;
    reg  [3:0]  credit_pending;

    wire lookup_clk;

    // -----------------------------------------------------------------
    // Head memory address
    // -----------------------------------------------------------------

    // Configuration uses the port only in cycles without a lookup
    assign head_enable  = request_valid || config_enable;
    assign head_write   = !request_valid && config_write;
    assign head_address = request_valid ? request_group[10:3] : config_address;

    mqm_clock_gate u_lookup_gate (
        .clk       (clk),
        .enable    (request_valid),
        .test_mode (test_mode),
        .gclk      (lookup_clk)
    );

    always @(posedge lookup_clk) begin
        lookup_lane    <= request_group[2:0];
        lookup_class   <= request_class;
        lookup_payload <= request_payload;
    end

    // -----------------------------------------------------------------
    // Admission decision
    // -----------------------------------------------------------------

    wire [15:0] head       = head_data[16 * lookup_lane +: 16];
    wire [4:0]  head_count = head[15:11];
    wire [10:0] head_start = head[10:0];

    wire spare_low = spare_count < 11'd64;
    wire fits      = spare_count >= {6'd0, head_count} + 11'd64 && !walk_full;
    wire replicas  = head_count != 5'd0;

    assign spare_nonzero = spare_count != 11'd0;
    assign walk_push     = lookup_valid && replicas && fits;
    assign drop          = lookup_valid && replicas && !fits;
    assign walk_entry    = {head_count, head_start, lookup_class, lookup_payload};

    // Free nodes not promised to accepted multicasts. A replica append
    // takes a node that its lookup already reserved, so only unicast
    // appends count here.
    wire        unicast_allocate = node_allocate && !replica_append;
    wire [10:0] spare_kept       = spare_count + {10'd0, node_freed} - {10'd0, unicast_allocate};

    // The count arrives late from the head memory, so the five low bits
    // are subtracted on their own and the borrow picks the upper bits.
    wire [5:0]  low_promised   = {1'b0, spare_kept[4:0]} - {1'b0, head_count};
    wire [5:0]  high_lowered   = spare_kept[10:5] - 6'd1;
    wire [10:0] spare_promised = {low_promised[5] ? high_lowered : spare_kept[10:5], low_promised[4:0]};
    wire [10:0] spare_next     = walk_push ? spare_promised : spare_kept;

    // -----------------------------------------------------------------
    // Credits
    // -----------------------------------------------------------------

    // A walk leaving the FIFO and a lookup that pushes nothing can return
    // credits in the same cycle, so the second one waits in credit_pending.
    wire [3:0] credit_total = credit_pending + {3'd0, walk_pop} + {3'd0, lookup_valid && !walk_push};
    wire       credit_send  = credit_total != 4'd0;

    // -----------------------------------------------------------------
    // Registers
    // -----------------------------------------------------------------

    always @(posedge clk) begin
        if (!rst_n) begin
            lookup_valid   <= 1'b0;
            spare_count    <= FREE_AT_RESET[10:0];
            credit_pending <= 4'd0;
            cnt_count      <= 5'd0;
            mc_credit      <= 1'b0;
            uc_node_low    <= 1'b0;
        end else begin
            lookup_valid   <= request_valid;
            spare_count    <= spare_next;
            credit_pending <= credit_total - {3'd0, credit_send};
            mc_credit      <= credit_send;
            uc_node_low    <= spare_low;
            cnt_count      <= walk_push ? head_count : 5'd0;
        end
    end

    assign busy = lookup_valid || mc_credit || cnt_count != 5'd0 || credit_pending != 4'd0 || spare_low != uc_node_low;

endmodule
