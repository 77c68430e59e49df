// ---------------------------------------------------------------------
// mqm_top.v
// meiningen-QM top with eight queue manager slices
// ---------------------------------------------------------------------

module mqm_top (
    input  wire         clk,
    input  wire         rst_n,
    input  wire         axi_rst_n,
    input  wire [1:0]   pipe_id,
    input  wire [3:0]   adm_valid,
    input  wire [255:0] adm_desc,
    output wire [3:0]   adm_ready,
    output wire [7:0]   adm_node_low,
    input  wire [3:0]   eg_deq_valid,
    input  wire [31:0]  eg_deq_queue,
    input  wire [15:0]  eg_deq_tag,
    output wire [3:0]   eg_deq_ready,
    output wire [3:0]   eg_rsp_valid,
    output wire [255:0] eg_rsp_desc,
    output wire [23:0]  eg_rsp_tag,
    output wire [3:0]   eg_rsp_empty,
    output wire [7:0]   eg_enq_valid,
    output wire [39:0]  eg_enq_queue,
    output wire         rel_valid,
    output wire [7:0]   rel_tag,
    input  wire         axi_awvalid,
    output wire         axi_awready,
    input  wire [17:0]  axi_awaddr,
    input  wire         axi_wvalid,
    output wire         axi_wready,
    input  wire [31:0]  axi_wdata,
    input  wire [3:0]   axi_wstrb,
    output wire         axi_bvalid,
    input  wire         axi_bready,
    output wire [1:0]   axi_bresp,
    input  wire         axi_arvalid,
    output wire         axi_arready,
    input  wire [17:0]  axi_araddr,
    output wire         axi_rvalid,
    input  wire         axi_rready,
    output wire [31:0]  axi_rdata,
    output wire [1:0]   axi_rresp,
    output wire         axi_phase,
    input  wire         test_mode,
    input  wire         scan_en,
    input  wire [35:0]  scan_in,
    output wire [35:0]  scan_out
);

    // ------------------------------------------------------------------
    // Clocks and resets
    // ------------------------------------------------------------------

    wire [7:0] slice_rst_n;
    wire       admission_reset;
    wire       dispatch_reset;
    wire       fanout_reset;
    wire       dequeue_reset;
    wire       merge_reset;
    wire       config_reset;
    wire       core_reset_soon;
    wire       axi_reset;
    wire       axi_clk;
    wire       axi_edge;

    mqm_reset_control u_reset_control (
        .clk             (clk),
        .rst_n           (rst_n),
        .axi_rst_n       (axi_rst_n),
        .slice_rst_n     (slice_rst_n),
        .admission_reset (admission_reset),
        .dispatch_reset  (dispatch_reset),
        .fanout_reset    (fanout_reset),
        .dequeue_reset   (dequeue_reset),
        .merge_reset     (merge_reset),
        .config_reset    (config_reset),
        .core_reset_soon (core_reset_soon),
        .axi_reset       (axi_reset)
    );

    mqm_clock_divider u_clock_divider (
        .clk       (clk),
        .reset     (axi_reset),
        .test_mode (test_mode),
        .axi_clk   (axi_clk),
        .axi_phase (axi_phase),
        .axi_edge  (axi_edge)
    );

    // ------------------------------------------------------------------
    // Slice-side nets
    // ------------------------------------------------------------------

    wire [1:0]   slice_pipe_id;

    wire [7:0]   uc_valid;
    wire [39:0]  uc_queue;
    wire [375:0] uc_payload;
    wire [7:0]   slice_node_low;

    wire [3:0]   mc_valid;
    wire [43:0]  mc_group;
    wire [11:0]  mc_class;
    wire [187:0] mc_payload;
    wire [7:0]   slice_mc_credit;
    wire [39:0]  slice_cnt_count;

    wire [7:0]   deq_valid;
    wire [39:0]  deq_queue;
    wire [47:0]  deq_tag;
    wire [7:0]   slice_rsp_valid;
    wire [39:0]  slice_rsp_queue;
    wire [47:0]  slice_rsp_tag;
    wire [7:0]   slice_rsp_empty;
    wire [431:0] slice_rsp_payload;

    wire [7:0]   slice_enq_valid;
    wire [39:0]  slice_enq_queue;

    wire [7:0]   cfg_valid;
    wire         cfg_write;
    wire [11:0]  cfg_addr;
    wire [31:0]  cfg_wdata;
    wire [3:0]   cfg_wstrb;
    wire [7:0]   slice_cfg_done;
    wire [255:0] slice_cfg_rdata;
    wire [7:0]   slice_cfg_ready;

    /* verilator lint_off UNUSEDSIGNAL */
    wire [95:0]  slice_spare_out;
    /* verilator lint_on UNUSEDSIGNAL */
    wire [3:0]   scan_in_unused = scan_in[35:32];

    // The top's own chains are stitched after synthesis
    assign scan_out[35:32] = 4'd0;

    // ------------------------------------------------------------------
    // Admission and dispatch
    // ------------------------------------------------------------------

    wire         core_ready;
    wire         dispatch_room;
    wire [255:0] pending;
    wire [247:0] lane_fields;
    wire [3:0]   lane_unicast;
    wire [3:0]   lane_multicast;
    wire [3:0]   lane_accept;
    wire [31:0]  lane_tag;
    wire [15:0]  tag_errors;
    wire         hold;
    wire         broadcast_valid;
    wire [7:0]   broadcast_tag;

    mqm_admission u_admission (
        .clk            (clk),
        .reset          (admission_reset),
        .test_mode      (test_mode),
        .adm_valid      (adm_valid),
        .adm_desc       (adm_desc),
        .adm_ready      (adm_ready),
        .adm_node_low   (adm_node_low),
        .slice_node_low (slice_node_low),
        .core_ready     (core_ready),
        .dispatch_room  (dispatch_room),
        .pending        (pending),
        .lane_fields    (lane_fields),
        .lane_unicast   (lane_unicast),
        .lane_multicast (lane_multicast),
        .lane_accept    (lane_accept),
        .lane_tag       (lane_tag),
        .tag_errors     (tag_errors)
    );

    mqm_dispatch u_dispatch (
        .clk             (clk),
        .reset           (dispatch_reset),
        .test_mode       (test_mode),
        .lane_unicast    (lane_unicast),
        .lane_multicast  (lane_multicast),
        .lane_accept     (lane_accept),
        .lane_fields     (lane_fields),
        .admitting       (|adm_ready),
        .hold            (hold),
        .slice_mc_credit (slice_mc_credit),
        .dispatch_room   (dispatch_room),
        .uc_valid        (uc_valid),
        .uc_queue        (uc_queue),
        .uc_payload      (uc_payload),
        .mc_valid        (mc_valid),
        .mc_group        (mc_group),
        .mc_class        (mc_class),
        .mc_payload      (mc_payload),
        .broadcast_valid (broadcast_valid),
        .broadcast_tag   (broadcast_tag)
    );

    // ------------------------------------------------------------------
    // Fan-out table
    // ------------------------------------------------------------------

    wire [3:0]  copy_valid;
    wire [31:0] copy_tag;
    wire [8:0]  pending_count;
    wire        skip_valid;
    wire [7:0]  skip_tag;

    mqm_fanout_table u_fanout_table (
        .clk             (clk),
        .reset           (fanout_reset),
        .test_mode       (test_mode),
        .accept_valid    (lane_accept),
        .accept_tag      (lane_tag),
        .pending         (pending),
        .broadcast_valid (broadcast_valid),
        .broadcast_tag   (broadcast_tag),
        .slice_cnt_count (slice_cnt_count),
        .copy_valid      (copy_valid),
        .copy_tag        (copy_tag),
        .skip_valid      (skip_valid),
        .skip_tag        (skip_tag),
        .rel_valid       (rel_valid),
        .rel_tag         (rel_tag),
        .pending_count   (pending_count)
    );

    // Skipped replicas reported on the slices' spare pins. Each slice
    // holds its report on spare_out, with the tag in bits 7:0 and a
    // toggle in bit 8, until the grant toggle on spare_in[0] matches.
    wire [7:0]  report_toggle;
    wire [63:0] report_tag;
    wire [7:0]  grant_toggle;

    genvar report;
    generate
        for (report = 0; report < 8; report = report + 1) begin : skip_report
            assign report_tag[8*report +: 8] = slice_spare_out[12*report +: 8];
            assign report_toggle[report] = slice_spare_out[12*report + 8];
        end
    endgenerate

    mqm_skip_pick u_skip_pick (
        .clk           (clk),
        .reset         (fanout_reset),
        .test_mode     (test_mode),
        .report_toggle (report_toggle),
        .report_tag    (report_tag),
        .grant_toggle  (grant_toggle),
        .skip_valid    (skip_valid),
        .skip_tag      (skip_tag)
    );

    // ------------------------------------------------------------------
    // Dequeue and response
    // ------------------------------------------------------------------

    mqm_dequeue_route u_dequeue_route (
        .clk           (clk),
        .reset         (dequeue_reset),
        .test_mode     (test_mode),
        .eg_deq_valid  (eg_deq_valid),
        .eg_deq_queue  (eg_deq_queue),
        .eg_deq_tag    (eg_deq_tag),
        .eg_deq_ready  (eg_deq_ready),
        .core_ready    (core_ready),
        .deq_valid     (deq_valid),
        .deq_queue     (deq_queue),
        .deq_tag       (deq_tag)
    );

    mqm_response_merge u_response_merge (
        .clk               (clk),
        .reset             (merge_reset),
        .test_mode         (test_mode),
        .slice_rsp_valid   (slice_rsp_valid),
        .slice_rsp_queue   (slice_rsp_queue),
        .slice_rsp_tag     (slice_rsp_tag),
        .slice_rsp_empty   (slice_rsp_empty),
        .slice_rsp_payload (slice_rsp_payload),
        .eg_rsp_valid      (eg_rsp_valid),
        .eg_rsp_desc       (eg_rsp_desc),
        .eg_rsp_tag        (eg_rsp_tag),
        .eg_rsp_empty      (eg_rsp_empty),
        .copy_valid        (copy_valid),
        .copy_tag          (copy_tag)
    );

    mqm_enqueue_events u_enqueue_events (
        .clk             (clk),
        .reset           (merge_reset),
        .test_mode       (test_mode),
        .slice_enq_valid (slice_enq_valid),
        .slice_enq_queue (slice_enq_queue),
        .eg_enq_valid    (eg_enq_valid),
        .eg_enq_queue    (eg_enq_queue)
    );

    // ------------------------------------------------------------------
    // Configuration
    // ------------------------------------------------------------------

    wire        request_valid;
    wire        request_write;
    wire [17:0] request_addr;
    wire [31:0] request_wdata;
    wire [3:0]  request_wstrb;
    wire        response_valid;
    wire [31:0] response_rdata;
    wire        core_idle;

    mqm_axi_endpoint u_axi_endpoint (
        .axi_clk         (axi_clk),
        .reset           (axi_reset),
        .axi_awvalid     (axi_awvalid),
        .axi_awready     (axi_awready),
        .axi_awaddr      (axi_awaddr),
        .axi_wvalid      (axi_wvalid),
        .axi_wready      (axi_wready),
        .axi_wdata       (axi_wdata),
        .axi_wstrb       (axi_wstrb),
        .axi_bvalid      (axi_bvalid),
        .axi_bready      (axi_bready),
        .axi_bresp       (axi_bresp),
        .axi_arvalid     (axi_arvalid),
        .axi_arready     (axi_arready),
        .axi_araddr      (axi_araddr),
        .axi_rvalid      (axi_rvalid),
        .axi_rready      (axi_rready),
        .axi_rdata       (axi_rdata),
        .axi_rresp       (axi_rresp),
        .core_ready      (core_ready),
        .core_reset_soon (core_reset_soon),
        .core_idle       (core_idle),
        .response_valid  (response_valid),
        .response_rdata  (response_rdata),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_addr    (request_addr),
        .request_wdata   (request_wdata),
        .request_wstrb   (request_wstrb)
    );

    mqm_config_core u_config_core (
        .clk             (clk),
        .reset           (config_reset),
        .test_mode       (test_mode),
        .axi_edge        (axi_edge),
        .core_reset_soon (core_reset_soon),
        .request_valid   (request_valid),
        .request_write   (request_write),
        .request_addr    (request_addr),
        .request_wdata   (request_wdata),
        .request_wstrb   (request_wstrb),
        .response_valid  (response_valid),
        .response_rdata  (response_rdata),
        .core_idle       (core_idle),
        .core_ready      (core_ready),
        .hold            (hold),
        .pipe_id_port    (pipe_id),
        .pipe_id         (slice_pipe_id),
        .tag_errors      (tag_errors),
        .pending_count   (pending_count),
        .slice_cfg_ready (slice_cfg_ready),
        .slice_cfg_done  (slice_cfg_done),
        .slice_cfg_rdata (slice_cfg_rdata),
        .cfg_valid       (cfg_valid),
        .cfg_write       (cfg_write),
        .cfg_addr        (cfg_addr),
        .cfg_wdata       (cfg_wdata),
        .cfg_wstrb       (cfg_wstrb)
    );

    // ------------------------------------------------------------------
    // Slices, 0 to 3 in the upper row and 4 to 7 in the lower row
    // ------------------------------------------------------------------

    // Slices s and s + 4 face each other across the spine and share the
    // broadcast registers of column s % 4.

    mqm_slice u_slice0 (
        .clk         (clk),
        .rst_n       (slice_rst_n[0]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[3:0]),
        .scan_out    (scan_out[3:0]),
        .slice_id    (3'd0),
        .pipe_id     (slice_pipe_id),
        .uc_valid    (uc_valid[0]),
        .uc_queue    (uc_queue[4:0]),
        .uc_payload  (uc_payload[46:0]),
        .uc_node_low (slice_node_low[0]),
        .mc_valid    (mc_valid[0]),
        .mc_group    (mc_group[10:0]),
        .mc_class    (mc_class[2:0]),
        .mc_payload  (mc_payload[46:0]),
        .mc_credit   (slice_mc_credit[0]),
        .cnt_count   (slice_cnt_count[4:0]),
        .deq_valid   (deq_valid[0]),
        .deq_queue   (deq_queue[4:0]),
        .deq_tag     (deq_tag[5:0]),
        .rsp_valid   (slice_rsp_valid[0]),
        .rsp_queue   (slice_rsp_queue[4:0]),
        .rsp_tag     (slice_rsp_tag[5:0]),
        .rsp_empty   (slice_rsp_empty[0]),
        .rsp_payload (slice_rsp_payload[53:0]),
        .enq_valid   (slice_enq_valid[0]),
        .enq_queue   (slice_enq_queue[4:0]),
        .cfg_valid   (cfg_valid[0]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_wstrb   (cfg_wstrb),
        .cfg_done    (slice_cfg_done[0]),
        .cfg_rdata   (slice_cfg_rdata[31:0]),
        .cfg_ready   (slice_cfg_ready[0]),
        .spare_in    ({3'd0, grant_toggle[0]}),
        .spare_out   (slice_spare_out[11:0])
    );

    mqm_slice u_slice1 (
        .clk         (clk),
        .rst_n       (slice_rst_n[1]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[7:4]),
        .scan_out    (scan_out[7:4]),
        .slice_id    (3'd1),
        .pipe_id     (slice_pipe_id),
        .uc_valid    (uc_valid[1]),
        .uc_queue    (uc_queue[9:5]),
        .uc_payload  (uc_payload[93:47]),
        .uc_node_low (slice_node_low[1]),
        .mc_valid    (mc_valid[1]),
        .mc_group    (mc_group[21:11]),
        .mc_class    (mc_class[5:3]),
        .mc_payload  (mc_payload[93:47]),
        .mc_credit   (slice_mc_credit[1]),
        .cnt_count   (slice_cnt_count[9:5]),
        .deq_valid   (deq_valid[1]),
        .deq_queue   (deq_queue[9:5]),
        .deq_tag     (deq_tag[11:6]),
        .rsp_valid   (slice_rsp_valid[1]),
        .rsp_queue   (slice_rsp_queue[9:5]),
        .rsp_tag     (slice_rsp_tag[11:6]),
        .rsp_empty   (slice_rsp_empty[1]),
        .rsp_payload (slice_rsp_payload[107:54]),
        .enq_valid   (slice_enq_valid[1]),
        .enq_queue   (slice_enq_queue[9:5]),
        .cfg_valid   (cfg_valid[1]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_wstrb   (cfg_wstrb),
        .cfg_done    (slice_cfg_done[1]),
        .cfg_rdata   (slice_cfg_rdata[63:32]),
        .cfg_ready   (slice_cfg_ready[1]),
        .spare_in    ({3'd0, grant_toggle[1]}),
        .spare_out   (slice_spare_out[23:12])
    );

    mqm_slice u_slice2 (
        .clk         (clk),
        .rst_n       (slice_rst_n[2]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[11:8]),
        .scan_out    (scan_out[11:8]),
        .slice_id    (3'd2),
        .pipe_id     (slice_pipe_id),
        .uc_valid    (uc_valid[2]),
        .uc_queue    (uc_queue[14:10]),
        .uc_payload  (uc_payload[140:94]),
        .uc_node_low (slice_node_low[2]),
        .mc_valid    (mc_valid[2]),
        .mc_group    (mc_group[32:22]),
        .mc_class    (mc_class[8:6]),
        .mc_payload  (mc_payload[140:94]),
        .mc_credit   (slice_mc_credit[2]),
        .cnt_count   (slice_cnt_count[14:10]),
        .deq_valid   (deq_valid[2]),
        .deq_queue   (deq_queue[14:10]),
        .deq_tag     (deq_tag[17:12]),
        .rsp_valid   (slice_rsp_valid[2]),
        .rsp_queue   (slice_rsp_queue[14:10]),
        .rsp_tag     (slice_rsp_tag[17:12]),
        .rsp_empty   (slice_rsp_empty[2]),
        .rsp_payload (slice_rsp_payload[161:108]),
        .enq_valid   (slice_enq_valid[2]),
        .enq_queue   (slice_enq_queue[14:10]),
        .cfg_valid   (cfg_valid[2]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_wstrb   (cfg_wstrb),
        .cfg_done    (slice_cfg_done[2]),
        .cfg_rdata   (slice_cfg_rdata[95:64]),
        .cfg_ready   (slice_cfg_ready[2]),
        .spare_in    ({3'd0, grant_toggle[2]}),
        .spare_out   (slice_spare_out[35:24])
    );

    mqm_slice u_slice3 (
        .clk         (clk),
        .rst_n       (slice_rst_n[3]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[15:12]),
        .scan_out    (scan_out[15:12]),
        .slice_id    (3'd3),
        .pipe_id     (slice_pipe_id),
        .uc_valid    (uc_valid[3]),
        .uc_queue    (uc_queue[19:15]),
        .uc_payload  (uc_payload[187:141]),
        .uc_node_low (slice_node_low[3]),
        .mc_valid    (mc_valid[3]),
        .mc_group    (mc_group[43:33]),
        .mc_class    (mc_class[11:9]),
        .mc_payload  (mc_payload[187:141]),
        .mc_credit   (slice_mc_credit[3]),
        .cnt_count   (slice_cnt_count[19:15]),
        .deq_valid   (deq_valid[3]),
        .deq_queue   (deq_queue[19:15]),
        .deq_tag     (deq_tag[23:18]),
        .rsp_valid   (slice_rsp_valid[3]),
        .rsp_queue   (slice_rsp_queue[19:15]),
        .rsp_tag     (slice_rsp_tag[23:18]),
        .rsp_empty   (slice_rsp_empty[3]),
        .rsp_payload (slice_rsp_payload[215:162]),
        .enq_valid   (slice_enq_valid[3]),
        .enq_queue   (slice_enq_queue[19:15]),
        .cfg_valid   (cfg_valid[3]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_wstrb   (cfg_wstrb),
        .cfg_done    (slice_cfg_done[3]),
        .cfg_rdata   (slice_cfg_rdata[127:96]),
        .cfg_ready   (slice_cfg_ready[3]),
        .spare_in    ({3'd0, grant_toggle[3]}),
        .spare_out   (slice_spare_out[47:36])
    );

    mqm_slice u_slice4 (
        .clk         (clk),
        .rst_n       (slice_rst_n[4]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[19:16]),
        .scan_out    (scan_out[19:16]),
        .slice_id    (3'd4),
        .pipe_id     (slice_pipe_id),
        .uc_valid    (uc_valid[4]),
        .uc_queue    (uc_queue[24:20]),
        .uc_payload  (uc_payload[234:188]),
        .uc_node_low (slice_node_low[4]),
        .mc_valid    (mc_valid[0]),
        .mc_group    (mc_group[10:0]),
        .mc_class    (mc_class[2:0]),
        .mc_payload  (mc_payload[46:0]),
        .mc_credit   (slice_mc_credit[4]),
        .cnt_count   (slice_cnt_count[24:20]),
        .deq_valid   (deq_valid[4]),
        .deq_queue   (deq_queue[24:20]),
        .deq_tag     (deq_tag[29:24]),
        .rsp_valid   (slice_rsp_valid[4]),
        .rsp_queue   (slice_rsp_queue[24:20]),
        .rsp_tag     (slice_rsp_tag[29:24]),
        .rsp_empty   (slice_rsp_empty[4]),
        .rsp_payload (slice_rsp_payload[269:216]),
        .enq_valid   (slice_enq_valid[4]),
        .enq_queue   (slice_enq_queue[24:20]),
        .cfg_valid   (cfg_valid[4]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_wstrb   (cfg_wstrb),
        .cfg_done    (slice_cfg_done[4]),
        .cfg_rdata   (slice_cfg_rdata[159:128]),
        .cfg_ready   (slice_cfg_ready[4]),
        .spare_in    ({3'd0, grant_toggle[4]}),
        .spare_out   (slice_spare_out[59:48])
    );

    mqm_slice u_slice5 (
        .clk         (clk),
        .rst_n       (slice_rst_n[5]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[23:20]),
        .scan_out    (scan_out[23:20]),
        .slice_id    (3'd5),
        .pipe_id     (slice_pipe_id),
        .uc_valid    (uc_valid[5]),
        .uc_queue    (uc_queue[29:25]),
        .uc_payload  (uc_payload[281:235]),
        .uc_node_low (slice_node_low[5]),
        .mc_valid    (mc_valid[1]),
        .mc_group    (mc_group[21:11]),
        .mc_class    (mc_class[5:3]),
        .mc_payload  (mc_payload[93:47]),
        .mc_credit   (slice_mc_credit[5]),
        .cnt_count   (slice_cnt_count[29:25]),
        .deq_valid   (deq_valid[5]),
        .deq_queue   (deq_queue[29:25]),
        .deq_tag     (deq_tag[35:30]),
        .rsp_valid   (slice_rsp_valid[5]),
        .rsp_queue   (slice_rsp_queue[29:25]),
        .rsp_tag     (slice_rsp_tag[35:30]),
        .rsp_empty   (slice_rsp_empty[5]),
        .rsp_payload (slice_rsp_payload[323:270]),
        .enq_valid   (slice_enq_valid[5]),
        .enq_queue   (slice_enq_queue[29:25]),
        .cfg_valid   (cfg_valid[5]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_wstrb   (cfg_wstrb),
        .cfg_done    (slice_cfg_done[5]),
        .cfg_rdata   (slice_cfg_rdata[191:160]),
        .cfg_ready   (slice_cfg_ready[5]),
        .spare_in    ({3'd0, grant_toggle[5]}),
        .spare_out   (slice_spare_out[71:60])
    );

    mqm_slice u_slice6 (
        .clk         (clk),
        .rst_n       (slice_rst_n[6]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[27:24]),
        .scan_out    (scan_out[27:24]),
        .slice_id    (3'd6),
        .pipe_id     (slice_pipe_id),
        .uc_valid    (uc_valid[6]),
        .uc_queue    (uc_queue[34:30]),
        .uc_payload  (uc_payload[328:282]),
        .uc_node_low (slice_node_low[6]),
        .mc_valid    (mc_valid[2]),
        .mc_group    (mc_group[32:22]),
        .mc_class    (mc_class[8:6]),
        .mc_payload  (mc_payload[140:94]),
        .mc_credit   (slice_mc_credit[6]),
        .cnt_count   (slice_cnt_count[34:30]),
        .deq_valid   (deq_valid[6]),
        .deq_queue   (deq_queue[34:30]),
        .deq_tag     (deq_tag[41:36]),
        .rsp_valid   (slice_rsp_valid[6]),
        .rsp_queue   (slice_rsp_queue[34:30]),
        .rsp_tag     (slice_rsp_tag[41:36]),
        .rsp_empty   (slice_rsp_empty[6]),
        .rsp_payload (slice_rsp_payload[377:324]),
        .enq_valid   (slice_enq_valid[6]),
        .enq_queue   (slice_enq_queue[34:30]),
        .cfg_valid   (cfg_valid[6]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_wstrb   (cfg_wstrb),
        .cfg_done    (slice_cfg_done[6]),
        .cfg_rdata   (slice_cfg_rdata[223:192]),
        .cfg_ready   (slice_cfg_ready[6]),
        .spare_in    ({3'd0, grant_toggle[6]}),
        .spare_out   (slice_spare_out[83:72])
    );

    mqm_slice u_slice7 (
        .clk         (clk),
        .rst_n       (slice_rst_n[7]),
        .test_mode   (test_mode),
        .scan_en     (scan_en),
        .scan_in     (scan_in[31:28]),
        .scan_out    (scan_out[31:28]),
        .slice_id    (3'd7),
        .pipe_id     (slice_pipe_id),
        .uc_valid    (uc_valid[7]),
        .uc_queue    (uc_queue[39:35]),
        .uc_payload  (uc_payload[375:329]),
        .uc_node_low (slice_node_low[7]),
        .mc_valid    (mc_valid[3]),
        .mc_group    (mc_group[43:33]),
        .mc_class    (mc_class[11:9]),
        .mc_payload  (mc_payload[187:141]),
        .mc_credit   (slice_mc_credit[7]),
        .cnt_count   (slice_cnt_count[39:35]),
        .deq_valid   (deq_valid[7]),
        .deq_queue   (deq_queue[39:35]),
        .deq_tag     (deq_tag[47:42]),
        .rsp_valid   (slice_rsp_valid[7]),
        .rsp_queue   (slice_rsp_queue[39:35]),
        .rsp_tag     (slice_rsp_tag[47:42]),
        .rsp_empty   (slice_rsp_empty[7]),
        .rsp_payload (slice_rsp_payload[431:378]),
        .enq_valid   (slice_enq_valid[7]),
        .enq_queue   (slice_enq_queue[39:35]),
        .cfg_valid   (cfg_valid[7]),
        .cfg_write   (cfg_write),
        .cfg_addr    (cfg_addr),
        .cfg_wdata   (cfg_wdata),
        .cfg_wstrb   (cfg_wstrb),
        .cfg_done    (slice_cfg_done[7]),
        .cfg_rdata   (slice_cfg_rdata[255:224]),
        .cfg_ready   (slice_cfg_ready[7]),
        .spare_in    ({3'd0, grant_toggle[7]}),
        .spare_out   (slice_spare_out[95:84])
    );

endmodule
