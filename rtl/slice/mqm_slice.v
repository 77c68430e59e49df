// ---------------------------------------------------------------------
// mqm_slice.v
// Queue manager slice for four ports
// ---------------------------------------------------------------------

module mqm_slice #(
    parameter NODES = 1024
) (
    input  wire        clk,
    input  wire        rst_n,
    input  wire        test_mode,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire        scan_en,
    input  wire [3:0]  scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [3:0]  scan_out,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [2:0]  slice_id,
    input  wire [1:0]  pipe_id,
    /* verilator lint_on UNUSEDSIGNAL */
    input  wire        uc_valid,
    input  wire [4:0]  uc_queue,
    input  wire [46:0] uc_payload,
    output wire        uc_node_low,
    input  wire        mc_valid,
    input  wire [10:0] mc_group,
    input  wire [2:0]  mc_class,
    input  wire [46:0] mc_payload,
    output wire        mc_credit,
    output wire [4:0]  cnt_count,
    input  wire        deq_valid,
    input  wire [4:0]  deq_queue,
    input  wire [5:0]  deq_tag,
    output wire        rsp_valid,
    output wire [4:0]  rsp_queue,
    output wire [5:0]  rsp_tag,
    output wire        rsp_empty,
    output wire [53:0] rsp_payload,
    output wire        enq_valid,
    output wire [4:0]  enq_queue,
    input  wire        cfg_valid,
    input  wire        cfg_write,
    input  wire [11:0] cfg_addr,
    input  wire [31:0] cfg_wdata,
    input  wire [3:0]  cfg_wstrb,
    output wire        cfg_done,
    output wire [31:0] cfg_rdata,
    output wire        cfg_ready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [3:0]  spare_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [11:0] spare_out
);

    // Scan chains are stitched after placement, and the identity and
    // spare pins are reserved for a later change of the walker
    assign scan_out  = 4'd0;
    assign spare_out = 12'd0;

    // =================================================================
    // Input registers
    // =================================================================

    reg        uc_valid_q;
    reg        mc_valid_q;
    reg        deq_valid_q;
    reg        cfg_valid_q;
    reg        cfg_request_q;

    reg [4:0]  uc_queue_q;
    reg [46:0] uc_payload_q;
    reg [10:0] mc_group_q;
    reg [2:0]  mc_class_q;
    reg [46:0] mc_payload_q;
    reg [4:0]  deq_queue_q;
    reg [31:0] deq_select_q;
    reg [5:0]  deq_tag_q;
    reg        cfg_write_q;
    reg [11:0] cfg_addr_q;
    reg [31:0] cfg_wdata_q;
    reg [3:0]  cfg_wstrb_q;

    wire uc_clk;
    wire mc_clk;
    wire deq_clk;
    wire cfg_clk;

    // A request is taken on the rising edge of cfg_valid, so one that is
    // held until cfg_done is served once
    always @(posedge clk) begin
        if (!rst_n) begin
            uc_valid_q    <= 1'b0;
            mc_valid_q    <= 1'b0;
            deq_valid_q   <= 1'b0;
            cfg_valid_q   <= 1'b0;
            cfg_request_q <= 1'b0;
        end else begin
            uc_valid_q    <= uc_valid;
            mc_valid_q    <= mc_valid;
            deq_valid_q   <= deq_valid;
            cfg_valid_q   <= cfg_valid;
            cfg_request_q <= cfg_valid && !cfg_valid_q;
        end
    end

    mqm_clock_gate u_uc_gate (
        .clk       (clk),
        .enable    (uc_valid),
        .test_mode (test_mode),
        .gclk      (uc_clk)
    );

    mqm_clock_gate u_mc_gate (
        .clk       (clk),
        .enable    (mc_valid),
        .test_mode (test_mode),
        .gclk      (mc_clk)
    );

    mqm_clock_gate u_deq_gate (
        .clk       (clk),
        .enable    (deq_valid),
        .test_mode (test_mode),
        .gclk      (deq_clk)
    );

    mqm_clock_gate u_cfg_gate (
        .clk       (clk),
        .enable    (cfg_valid),
        .test_mode (test_mode),
        .gclk      (cfg_clk)
    );

    always @(posedge uc_clk) begin
        uc_queue_q   <= uc_queue;
        uc_payload_q <= uc_payload;
    end

    always @(posedge mc_clk) begin
        mc_group_q   <= mc_group;
        mc_class_q   <= mc_class;
        mc_payload_q <= mc_payload;
    end

    // The queue is also kept one-hot, to select the head and depth with a
    // light load on each register
    always @(posedge deq_clk) begin
        deq_queue_q  <= deq_queue;
        deq_select_q <= 32'd1 << deq_queue;
        deq_tag_q    <= deq_tag;
    end

    // The request fields are held until cfg_done, so they load only with
    // cfg_valid even when test_mode opens the gate
    always @(posedge cfg_clk) begin
        if (cfg_valid) begin
            cfg_write_q <= cfg_write;
            cfg_addr_q  <= cfg_addr;
            cfg_wdata_q <= cfg_wdata;
            cfg_wstrb_q <= cfg_wstrb;
        end
    end

    // =================================================================
    // Root clock gate
    // =================================================================

    wire root_clk;
    wire free_busy;
    wire lookup_busy;
    wire dequeue_busy;
    wire config_busy;
    wire walker_idle;

    wire root_enable = !rst_n || uc_valid_q || mc_valid_q || deq_valid_q || cfg_valid_q
                       || free_busy || lookup_busy || dequeue_busy || config_busy || !walker_idle;

    mqm_clock_gate u_root_gate (
        .clk       (clk),
        .enable    (root_enable),
        .test_mode (test_mode),
        .gclk      (root_clk)
    );

    // =================================================================
    // Units
    // =================================================================

    wire        node_ready;
    wire [9:0]  free_node;
    wire [10:0] free_count;
    wire        freed_valid;
    wire [9:0]  freed_node;

    wire        append_valid;
    wire [4:0]  append_queue;
    wire [63:0] append_data;
    wire [9:0]  append_tail;
    wire        unicast_drop;

    wire        replica_append;
    wire [4:0]  replica_queue;
    wire [53:0] replica_payload;

    wire [9:0]  queue_head;
    wire        queue_ready;
    wire        node_read_enable;
    wire [9:0]  node_read;
    wire [63:0] node_data;
    wire        head_write;
    wire [4:0]  head_queue;
    wire [9:0]  head_value;

    wire         spare_nonzero;
    wire         lookup_valid;
    wire         multicast_drop;
    wire         head_enable;
    wire         head_write_enable;
    wire [7:0]   head_address;
    wire [127:0] head_read_data;
    wire         config_head_enable;
    wire         config_head_write;
    wire [7:0]   config_head_address;
    wire [127:0] config_head_data;

    wire        walk_push;
    wire [65:0] walk_push_entry;
    wire        walk_pop;
    wire        walk_valid;
    wire        walk_full;
    wire [65:0] walk_entry;

    wire        fetch_enable;
    wire        fetch_select;
    wire [7:0]  fetch_address;
    wire        config_replica_enable;
    wire        config_replica_write;
    wire        config_replica_select;
    wire [7:0]  config_replica_address;
    wire [63:0] config_replica_data;
    wire [63:0] replica_data0;
    wire [63:0] replica_data1;

    mqm_free_list #(
        .NODES (NODES)
    ) u_free_list (
        .clk         (root_clk),
        .rst_n       (rst_n),
        .test_mode   (test_mode),
        .allocate    (append_valid),
        .node_ready  (node_ready),
        .node        (free_node),
        .freed_valid (freed_valid),
        .freed_node  (freed_node),
        .free_count  (free_count),
        .busy        (free_busy)
    );

    mqm_append u_append (
        .clk             (clk),
        .rst_n           (rst_n),
        .uc_valid        (uc_valid),
        .uc_queue        (uc_queue),
        .unicast_valid   (uc_valid_q),
        .unicast_queue   (uc_queue_q),
        .unicast_payload (uc_payload_q),
        .replica_valid   (replica_append),
        .replica_queue   (replica_queue),
        .replica_payload (replica_payload),
        .node_ready      (node_ready),
        .node            (free_node),
        .spare_nonzero   (spare_nonzero),
        .append_valid    (append_valid),
        .append_queue    (append_queue),
        .append_data     (append_data),
        .unicast_drop    (unicast_drop),
        .enq_valid       (enq_valid),
        .enq_queue       (enq_queue)
    );

    mqm_queue_state u_queue_state (
        .clk            (root_clk),
        .rst_n          (rst_n),
        .test_mode      (test_mode),
        .append_valid   (append_valid),
        .append_queue   (append_queue),
        .append_node    (free_node),
        .append_tail    (append_tail),
        .dequeue_valid  (deq_valid_q),
        .dequeue_select (deq_select_q),
        .dequeue_head   (queue_head),
        .dequeue_ready  (queue_ready),
        .head_write     (head_write),
        .head_queue     (head_queue),
        .head_value     (head_value)
    );

    mqm_dequeue u_dequeue (
        .clk           (root_clk),
        .rst_n         (rst_n),
        .test_mode     (test_mode),
        .request_valid (deq_valid_q),
        .request_queue (deq_queue_q),
        .request_tag   (deq_tag_q),
        .queue_head    (queue_head),
        .queue_ready   (queue_ready),
        .read_enable   (node_read_enable),
        .read_node     (node_read),
        .read_data     (node_data),
        .head_write    (head_write),
        .head_queue    (head_queue),
        .head_value    (head_value),
        .freed_valid   (freed_valid),
        .freed_node    (freed_node),
        .rsp_valid     (rsp_valid),
        .rsp_queue     (rsp_queue),
        .rsp_tag       (rsp_tag),
        .rsp_empty     (rsp_empty),
        .rsp_payload   (rsp_payload),
        .busy          (dequeue_busy)
    );

    mqm_node_memory u_node_memory (
        .clk          (root_clk),
        .read_enable  (node_read_enable),
        .read_node    (node_read),
        .read_data    (node_data),
        .write_enable (append_valid),
        .write_node   (append_tail),
        .write_data   (append_data)
    );

    mqm_lookup #(
        .NODES (NODES)
    ) u_lookup (
        .clk             (root_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .request_valid   (mc_valid_q),
        .request_group   (mc_group_q),
        .request_class   (mc_class_q),
        .request_payload (mc_payload_q),
        .config_enable   (config_head_enable),
        .config_write    (config_head_write),
        .config_address  (config_head_address),
        .head_enable     (head_enable),
        .head_write      (head_write_enable),
        .head_address    (head_address),
        .head_data       (head_read_data),
        .node_allocate   (append_valid),
        .node_freed      (freed_valid),
        .replica_append  (replica_append),
        .spare_nonzero   (spare_nonzero),
        .walk_full       (walk_full),
        .walk_pop        (walk_pop),
        .walk_push       (walk_push),
        .walk_entry      (walk_push_entry),
        .lookup_valid    (lookup_valid),
        .drop            (multicast_drop),
        .cnt_count       (cnt_count),
        .mc_credit       (mc_credit),
        .uc_node_low     (uc_node_low),
        .busy            (lookup_busy)
    );

    mqm_head_ram u_head_ram (
        .clk          (root_clk),
        .enable       (head_enable),
        .write_enable (head_write_enable),
        .address      (head_address),
        .write_data   (config_head_data),
        .read_data    (head_read_data)
    );

    mqm_walk_fifo u_walk_fifo (
        .clk        (root_clk),
        .rst_n      (rst_n),
        .test_mode  (test_mode),
        .push       (walk_push),
        .push_entry (walk_push_entry),
        .pop        (walk_pop),
        .nonempty   (walk_valid),
        .full       (walk_full),
        .head_entry (walk_entry)
    );

    mqm_walker u_walker (
        .clk             (root_clk),
        .rst_n           (rst_n),
        .test_mode       (test_mode),
        .walk_valid      (walk_valid),
        .walk_entry      (walk_entry),
        .walk_pop        (walk_pop),
        .fetch_enable    (fetch_enable),
        .fetch_select    (fetch_select),
        .fetch_address   (fetch_address),
        .replica_data0   (replica_data0),
        .replica_data1   (replica_data1),
        .unicast_pending (uc_valid_q),
        .node_ready      (node_ready),
        .replica_append  (replica_append),
        .replica_queue   (replica_queue),
        .replica_payload (replica_payload),
        .idle            (walker_idle)
    );

    // Configuration reaches the replica memories only while the walker is
    // idle, so the two requests never meet
    wire       replica_enable0 = (config_replica_enable && !config_replica_select) || (fetch_enable && !fetch_select);
    wire       replica_enable1 = (config_replica_enable && config_replica_select) || (fetch_enable && fetch_select);
    wire       replica_write   = config_replica_enable && config_replica_write;
    wire [7:0] replica_address = config_replica_enable ? config_replica_address : fetch_address;

    mqm_replica_ram u_replica_ram0 (
        .clk          (root_clk),
        .enable       (replica_enable0),
        .write_enable (replica_write),
        .address      (replica_address),
        .write_data   (config_replica_data),
        .read_data    (replica_data0)
    );

    mqm_replica_ram u_replica_ram1 (
        .clk          (root_clk),
        .enable       (replica_enable1),
        .write_enable (replica_write),
        .address      (replica_address),
        .write_data   (config_replica_data),
        .read_data    (replica_data1)
    );

    mqm_config u_config (
        .clk                (root_clk),
        .rst_n              (rst_n),
        .request            (cfg_request_q),
        .request_write      (cfg_write_q),
        .request_address    (cfg_addr_q),
        .request_data       (cfg_wdata_q),
        .request_strobes    (cfg_wstrb_q),
        .lookup_issue       (mc_valid_q),
        .lookup_valid       (lookup_valid),
        .walker_idle        (walker_idle),
        .head_enable        (config_head_enable),
        .head_write         (config_head_write),
        .head_address       (config_head_address),
        .head_write_data    (config_head_data),
        .head_read_data     (head_read_data),
        .replica_enable     (config_replica_enable),
        .replica_write      (config_replica_write),
        .replica_select     (config_replica_select),
        .replica_address    (config_replica_address),
        .replica_write_data (config_replica_data),
        .replica_read_data0 (replica_data0),
        .replica_read_data1 (replica_data1),
        .free_count         (free_count),
        .mc_drop            (multicast_drop),
        .uc_drop            (unicast_drop),
        .cfg_done           (cfg_done),
        .cfg_rdata          (cfg_rdata),
        .cfg_ready          (cfg_ready),
        .busy               (config_busy)
    );

endmodule
