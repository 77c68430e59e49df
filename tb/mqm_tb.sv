// ---------------------------------------------------------------------
// mqm_tb.sv
// Self-checking top-level testbench of mqm_top
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module mqm_tb;

  import mqm_model_pkg::*;

  // =====================================================================
  // Design ports
  // =====================================================================

  logic         clk          = 1'b0;
  logic         rst_n        = 1'b0;
  logic         axi_rst_n    = 1'b0;
  logic [1:0]   pipe_id      = 2'b10;

  logic [3:0]   adm_valid    = 4'h0;
  logic [255:0] adm_desc     = '0;
  wire  [3:0]   adm_ready;
  wire  [7:0]   adm_node_low;

  logic [3:0]   eg_deq_valid = 4'h0;
  logic [31:0]  eg_deq_queue = '0;
  logic [15:0]  eg_deq_tag   = '0;
  wire  [3:0]   eg_deq_ready;
  wire  [3:0]   eg_rsp_valid;
  wire  [255:0] eg_rsp_desc;
  wire  [23:0]  eg_rsp_tag;
  wire  [3:0]   eg_rsp_empty;
  wire  [7:0]   eg_enq_valid;
  wire  [39:0]  eg_enq_queue;

  wire          rel_valid;
  wire  [7:0]   rel_tag;

  logic         axi_awvalid  = 1'b0;
  wire          axi_awready;
  logic [17:0]  axi_awaddr   = '0;
  logic         axi_wvalid   = 1'b0;
  wire          axi_wready;
  logic [31:0]  axi_wdata    = '0;
  logic [3:0]   axi_wstrb    = '0;
  wire          axi_bvalid;
  logic         axi_bready   = 1'b0;
  wire  [1:0]   axi_bresp;
  logic         axi_arvalid  = 1'b0;
  wire          axi_arready;
  logic [17:0]  axi_araddr   = '0;
  wire          axi_rvalid;
  logic         axi_rready   = 1'b0;
  wire  [31:0]  axi_rdata;
  wire  [1:0]   axi_rresp;
  wire          axi_phase;

  logic         test_mode    = 1'b0;
  logic         scan_en      = 1'b0;
  logic [35:0]  scan_in      = '0;
  wire  [35:0]  scan_out;

  mqm_top dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .axi_rst_n    (axi_rst_n),
    .pipe_id      (pipe_id),
    .adm_valid    (adm_valid),
    .adm_desc     (adm_desc),
    .adm_ready    (adm_ready),
    .adm_node_low (adm_node_low),
    .eg_deq_valid (eg_deq_valid),
    .eg_deq_queue (eg_deq_queue),
    .eg_deq_tag   (eg_deq_tag),
    .eg_deq_ready (eg_deq_ready),
    .eg_rsp_valid (eg_rsp_valid),
    .eg_rsp_desc  (eg_rsp_desc),
    .eg_rsp_tag   (eg_rsp_tag),
    .eg_rsp_empty (eg_rsp_empty),
    .eg_enq_valid (eg_enq_valid),
    .eg_enq_queue (eg_enq_queue),
    .rel_valid    (rel_valid),
    .rel_tag      (rel_tag),
    .axi_awvalid  (axi_awvalid),
    .axi_awready  (axi_awready),
    .axi_awaddr   (axi_awaddr),
    .axi_wvalid   (axi_wvalid),
    .axi_wready   (axi_wready),
    .axi_wdata    (axi_wdata),
    .axi_wstrb    (axi_wstrb),
    .axi_bvalid   (axi_bvalid),
    .axi_bready   (axi_bready),
    .axi_bresp    (axi_bresp),
    .axi_arvalid  (axi_arvalid),
    .axi_arready  (axi_arready),
    .axi_araddr   (axi_araddr),
    .axi_rvalid   (axi_rvalid),
    .axi_rready   (axi_rready),
    .axi_rdata    (axi_rdata),
    .axi_rresp    (axi_rresp),
    .axi_phase    (axi_phase),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // =====================================================================
  // Run settings
  // =====================================================================

  real    period_ns = 1.176;
  string  test_name = "workload";
  int     seed      = 1;
  longint watchdog  = 40000;
  longint trace_from = -1;
  longint trace_to   = -1;
  mqm_model model;

  // =====================================================================
  // Random numbers
  // =====================================================================

  // Own generator, so both simulators draw the same sequence for a seed.
  bit [63:0] rng_state = 64'h9E3779B97F4A7C15;

  function automatic bit [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 7);
    rng_state = rng_state ^ (rng_state << 17);
    return rng_state[31:0];
  endfunction

  function automatic int rand_below(int n);
    if (n <= 0) return 0;
    return int'(rand32() % n);
  endfunction

  function automatic bit chance(int percent);
    return rand_below(100) < percent;
  endfunction

  // =====================================================================
  // Cycle state
  // =====================================================================

  longint cyc = 0;
  event   cycle_done;

  // reset requests from the tests, applied by the engine
  bit       want_rst_n      = 1'b0;
  bit       want_axi_rst_n  = 1'b0;
  bit [1:0] want_pipe_id    = 2'b10;

  // cycles from rst_n falling until the core has surely stopped
  localparam int RESET_REACH = 8;

  longint rst_fall  = 0;
  longint rst_rise  = -1;
  longint axi_fall  = 0;
  longint axi_rise  = -1;
  bit     wiped     = 1'b1;
  bit     ever_out_of_reset = 1'b0;
  bit     outputs_settled   = 1'b0;

  // samples of the outputs in the current cycle
  logic [3:0]   s_adm_ready;
  logic [7:0]   s_node_low;
  logic [7:0]   s_node_low_prev;
  logic [3:0]   s_deq_ready;
  logic [3:0]   s_rsp_valid;
  logic [255:0] s_rsp_desc;
  logic [23:0]  s_rsp_tag;
  logic [3:0]   s_rsp_empty;
  logic [7:0]   s_enq_valid;
  logic [39:0]  s_enq_queue;
  logic         s_rel_valid;
  logic [7:0]   s_rel_tag;
  logic         s_awready;
  logic         s_wready;
  logic         s_bvalid;
  logic [1:0]   s_bresp;
  logic         s_arready;
  logic         s_rvalid;
  logic [31:0]  s_rdata;
  logic [1:0]   s_rresp;
  logic         s_phase;
  logic         s_phase_prev;
  logic         s_phase_raw;
  logic         s_phase_raw_prev;
  logic [40:0]  s_axi_outputs;
  logic [40:0]  s_axi_outputs_prev;
  logic [35:0]  s_scan_out;

  bit         release_now = 1'b0;
  bit [7:0]   release_now_tag;
  deq_request exact_deq [$];
  longint     exact_uc_checks  = 0;
  longint     exact_deq_checks = 0;

  // statistics
  longint count_in;
  longint count_out;
  longint count_enq;
  longint count_rel;
  longint count_tag_drops;
  longint count_adm_offer_cycles;
  longint count_adm_ready_cycles;

  // events seen in the current cycle, by queue
  bit     event_now [QUEUES];
  longint last_event [QUEUES];

  // markers of the first transfers after a reset
  longint core_ready_rise  = -1;
  longint last_adm_accept  = -1;
  longint last_deq_accept  = -1;
  longint watch_arready_from = -1;
  longint arready_first    = -1;
  longint last_axi_accept  = -1;
  longint last_release     = -1;

  function automatic logic [479:0] all_outputs();
    return {adm_ready, adm_node_low, eg_deq_ready, eg_rsp_valid, eg_rsp_desc, eg_rsp_tag,
            eg_rsp_empty, eg_enq_valid, eg_enq_queue, rel_valid, rel_tag, axi_awready,
            axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp,
            axi_phase, scan_out};
  endfunction

  logic [479:0] outputs_at_edge;

  // =====================================================================
  // Clock, settings and test selection
  // =====================================================================

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("watchdog=%d", watchdog));
    void'($value$plusargs("trace_from=%d", trace_from));
    void'($value$plusargs("trace_to=%d", trace_to));
    rng_state = rng_state ^ (64'(seed) * 64'hD1B54A32D192ED03);
    void'(rand32());
    model = new();
    model.pipe_id = want_pipe_id;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none
    run_test();
  end

  // =====================================================================
  // Engine: one pass in the middle of every cycle
  // =====================================================================

  // Outputs are sampled and inputs changed at the falling edge, so no
  // transfer races the rising edge in either simulator.
  always @(negedge clk) begin
    cyc++;
    mqm_model_pkg::cycle = cyc;
    apply_resets();
    sample_outputs();
    track_resets();
    check_known();
    if (outputs_settled) begin
      watch_events();
      watch_responses();
    end
    drive_admission();
    if (outputs_settled) watch_release();
    drive_dequeue();
    axi_engine();
    if (outputs_settled) begin
      check_cycle_rules();
      check_node_low();
    end
    if (cyc >= trace_from && cyc <= trace_to) trace_cycle();
    if (cyc > watchdog) begin
      fail($sformatf("watchdog: %0d cycles", watchdog));
      finish_bench();
    end
    -> cycle_done;
  end

  // Every output is registered, so nothing may move between the falling
  // edge, where the inputs change, and the next rising edge.
  always @(negedge clk) begin
    outputs_at_edge = all_outputs();
    #(period_ns / 4.0);
    if (ever_out_of_reset && all_outputs() !== outputs_at_edge) begin
      fail($sformatf("an output changed with the inputs inside a cycle: %h", all_outputs() ^ outputs_at_edge));
    end
  end

  task automatic step(int cycles = 1);
    repeat (cycles) @(cycle_done);
  endtask

  // ---------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------

  function automatic void apply_resets();
    if (want_rst_n != rst_n) begin
      rst_n = want_rst_n;
      if (!want_rst_n) begin
        rst_fall = cyc;
        wiped    = 1'b0;
        clear_bench_state();
      end else begin
        rst_rise = cyc;
      end
    end
    if (want_axi_rst_n != axi_rst_n) begin
      axi_rst_n = want_axi_rst_n;
      if (!want_axi_rst_n) begin
        axi_fall = cyc;
        axi_flush();
      end else begin
        axi_rise = cyc;
      end
    end
    pipe_id = want_pipe_id;
  endfunction

  // The synchronizer lets the core run for a few cycles after rst_n
  // falls, so the model is cleared once the reset has surely arrived.
  function automatic void track_resets();
    if (!rst_n && !wiped && cyc >= rst_fall + RESET_REACH) begin
      model.core_reset();
      clear_bench_state();
      wiped = 1'b1;
    end
    if (rst_n && rst_rise >= 0 && core_ready_rise < rst_rise && s_adm_ready == 4'hF) begin
      core_ready_rise = cyc;
    end
    if (rst_n && axi_rst_n) ever_out_of_reset = 1'b1;

    // Registers start from any value at power-up, so outputs are judged
    // only once the first core reset has surely reached them.
    if (!outputs_settled && !rst_n && cyc >= RESET_REACH) begin
      model.core_reset();
      clear_bench_state();
      outputs_settled = 1'b1;
    end
  endfunction

  function automatic bit core_held();
    return !rst_n && cyc >= rst_fall + RESET_REACH;
  endfunction

  function automatic bit core_closed();
    return core_held() || (rst_n && rst_rise >= 0 && cyc <= rst_rise + 256);
  endfunction

  function automatic bit axi_held();
    return !axi_rst_n && cyc >= axi_fall + 4;
  endfunction

  function automatic bit axi_running();
    return axi_rst_n && axi_rise >= 0 && cyc >= axi_rise + 4;
  endfunction

  // ---------------------------------------------------------------------
  // Output samples
  // ---------------------------------------------------------------------

  function automatic void sample_outputs();
    s_node_low_prev    = s_node_low;
    s_phase_prev       = s_phase;
    s_phase_raw_prev   = s_phase_raw;
    s_axi_outputs_prev = s_axi_outputs;
    s_adm_ready   = adm_ready;
    s_node_low    = adm_node_low;
    s_deq_ready   = eg_deq_ready;
    s_rsp_valid   = eg_rsp_valid;
    s_rsp_desc    = eg_rsp_desc;
    s_rsp_tag     = eg_rsp_tag;
    s_rsp_empty   = eg_rsp_empty;
    s_enq_valid   = eg_enq_valid;
    s_enq_queue   = eg_enq_queue;
    s_rel_valid   = rel_valid;
    s_rel_tag     = rel_tag;
    s_awready     = axi_awready;
    s_wready      = axi_wready;
    s_bvalid      = axi_bvalid;
    s_bresp       = axi_bresp;
    s_arready     = axi_arready;
    s_rvalid      = axi_rvalid;
    s_rdata       = axi_rdata;
    s_rresp       = axi_rresp;
    // axi_phase toggles on every axi_clk edge, so a cycle that began
    // without a toggle ends on one
    s_phase_raw   = axi_phase;
    s_phase       = s_phase_raw === s_phase_raw_prev;
    s_scan_out    = scan_out;
    s_axi_outputs = {axi_awready, axi_wready, axi_bvalid, axi_bresp, axi_arready, axi_rvalid,
                     axi_rdata, axi_rresp};
    release_now     = s_rel_valid === 1'b1;
    release_now_tag = s_rel_tag;
  endfunction

  int x_reports = 0;

  // Control outputs must be known in every cycle after reset, and data
  // outputs whenever their valid is high. Idle data may be unknown.
  function automatic void check_known();
    string bad = "";
    if (!ever_out_of_reset || x_reports >= 10) return;
    if ($isunknown(adm_ready))    bad = {bad, " adm_ready"};
    if ($isunknown(adm_node_low)) bad = {bad, " adm_node_low"};
    if ($isunknown(eg_deq_ready)) bad = {bad, " eg_deq_ready"};
    if ($isunknown(eg_rsp_valid)) bad = {bad, " eg_rsp_valid"};
    if ($isunknown(eg_enq_valid)) bad = {bad, " eg_enq_valid"};
    if ($isunknown(rel_valid))    bad = {bad, " rel_valid"};
    if ($isunknown({axi_awready, axi_wready, axi_bvalid, axi_arready, axi_rvalid, axi_phase})) begin
      bad = {bad, " AXI control"};
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (eg_rsp_valid[lane] === 1'b1 &&
          $isunknown({eg_rsp_desc[64 * lane +: 64], eg_rsp_tag[6 * lane +: 6], eg_rsp_empty[lane]})) begin
        bad = {bad, $sformatf(" response lane %0d", lane)};
      end
    end
    for (int s = 0; s < SLICES; s++) begin
      if (eg_enq_valid[s] === 1'b1 && $isunknown(eg_enq_queue[5 * s +: 5])) bad = {bad, $sformatf(" eg_enq_queue[%0d]", s)};
    end
    if (rel_valid === 1'b1 && $isunknown(rel_tag)) bad = {bad, " rel_tag"};
    if (axi_bvalid === 1'b1 && $isunknown(axi_bresp)) bad = {bad, " axi_bresp"};
    if (axi_rvalid === 1'b1 && $isunknown({axi_rdata, axi_rresp})) bad = {bad, " axi_rdata"};
    if (bad != "") begin
      x_reports++;
      fail($sformatf("unknown outputs:%s", bad));
    end
  endfunction

  // =====================================================================
  // Enqueue events
  // =====================================================================

  typedef struct packed {
    longint due;
    int     slice;
    int     local_queue;
  } event_due_t;

  localparam int UC_QUIET = 16;

  event_due_t uc_event_due [$];
  longint     last_adm_stall = -1;
  longint     last_uc     [SLICES];

  function automatic void clear_bench_state();
    uc_event_due.delete();
    exact_deq.delete();
    for (int s = 0; s < SLICES; s++) begin
      last_uc[s]    = -1000;
    end
  endfunction

  function automatic void watch_events();
    for (int q = 0; q < QUEUES; q++) event_now[q] = 1'b0;
    for (int s = 0; s < SLICES; s++) begin
      if (s_enq_valid[s] === 1'b1) begin
        int lq = s_enq_queue[5 * s +: 5];
        model.enq_event(s, lq);
        event_now[32 * s + lq]  = 1'b1;
        last_event[32 * s + lq] = cyc;
        count_enq++;
      end
    end

    // An uncontended unicast is signalled exactly four cycles after
    // admission. Uncontended means no other unicast to its slice in the
    // sixteen cycles before and adm_ready high from then until the event,
    // because a held admission pipeline delays every slice's traffic.
    if (s_adm_ready !== 4'hF) last_adm_stall = cyc;
    while (uc_event_due.size() > 0 && uc_event_due[0].due <= cyc) begin
      event_due_t due = uc_event_due.pop_front();
      if (due.due == cyc && last_adm_stall < due.due - 4 - UC_QUIET) begin
        exact_uc_checks++;
        if (s_enq_valid[due.slice] !== 1'b1 || s_enq_queue[5 * due.slice +: 5] !== due.local_queue[4:0]) begin
          fail($sformatf("no enqueue event for queue %0d of slice %0d four cycles after its unicast",
                         due.local_queue, due.slice));
        end
      end
    end
  endfunction

  // =====================================================================
  // Responses
  // =====================================================================

  longint     latency_max = 0;

  function automatic void watch_responses();
    for (int lane = 0; lane < 4; lane++) begin
      if (s_rsp_valid[lane] === 1'b1) begin
        deq_request r;
        r = model.response(lane, s_rsp_tag[6 * lane +: 6], s_rsp_empty[lane], s_rsp_desc[64 * lane +: 64]);
        count_out++;
        if (r != null) begin
          longint latency = cyc - r.accepted;
          r.answered    = 1'b1;
          r.answered_at = cyc;
          if (latency > latency_max) latency_max = latency;
          if (latency < 7) begin
            fail($sformatf("dequeue of queue %0d answered after %0d cycles", r.queue, latency));
          end
          if (r.exact && latency != 7) begin
            fail($sformatf("uncontended dequeue of queue %0d answered after %0d cycles", r.queue, latency));
          end
        end
      end
    end
    while (exact_deq.size() > 0 && exact_deq[0].accepted + 7 <= cyc) begin
      deq_request r = exact_deq.pop_front();
      exact_deq_checks++;
      if (!r.answered) begin
        fail($sformatf("uncontended dequeue of queue %0d (lane %0d) not answered in seven cycles", r.queue, r.lane));
      end
    end
  endfunction

  // =====================================================================
  // Admission driver
  // =====================================================================

  typedef struct packed {
    bit         force_low;
    bit [3:0]   drop;
    bit [3:0]   valid;
    bit [255:0] desc;
  } adm_bundle_t;

  adm_bundle_t adm_script [$];
  adm_bundle_t adm_current;
  bit          adm_have        = 1'b0;
  bit          adm_from_script = 1'b0;

  // random traffic settings
  bit          gen_adm        = 1'b0;
  int          gen_uc_rate    = 100;
  int          gen_mc_rate    = 0;
  int          gen_mc_lane    = -1;
  int          gen_mc_each    = 0;
  int          gen_groups [$];
  bit [7:0]    gen_uc_slices  = 8'hFF;
  int          gen_tag_reuse  = 0;
  bit          hold_inputs    = 1'b0;
  int          gen_lane_slice [4] = '{-1, -1, -1, -1};
  int          gen_lane_port  [4] = '{0, 0, 0, 0};

  // reuse of a tag in the cycle of its release and the next one
  int          watch_tag      = -1;
  int          watch_group    = 0;
  int          watch_hits     = 0;

  function automatic bit [63:0] random_uc(int slice, int port);
    bit [31:0] a = rand32();
    bit [31:0] b = rand32();
    bit [63:0] d;
    bit [4:0]  global_port = 5'(4 * slice + (port >= 0 ? port : a[1:0]));
    d = make_uc(a[4:2], global_port, a[11:5], a[19:12], b[13:0], {a[31:20], b[19:14]});
    d[59:54] = b[25:20];
    d[19:18] = b[27:26];
    return d;
  endfunction

  function automatic bit [63:0] random_mc(int group, int tag);
    bit [31:0] a = rand32();
    bit [31:0] b = rand32();
    bit [63:0] d;
    d = make_mc(a[2:0], 11'(group), a[9:3], 8'(tag), b[13:0], {a[27:10]});
    d[19:18] = b[15:14];
    return d;
  endfunction

  function automatic int pick_tag(bit [255:0] taken);
    for (int attempt = 0; attempt < 16; attempt++) begin
      int t = rand_below(TAGS);
      if (!model.tag_pending(t) && !taken[t]) return t;
    end
    for (int t = 0; t < TAGS; t++) begin
      if (!model.tag_pending(t) && !taken[t]) return t;
    end
    return -1;
  endfunction

  function automatic int pick_pending_tag();
    int start = rand_below(TAGS);
    for (int i = 0; i < TAGS; i++) begin
      int t = (start + i) % TAGS;
      if (model.tag_pending(t)) return t;
    end
    return -1;
  endfunction

  function automatic int pick_uc_slice(int lane);
    int choices [$];
    if (gen_lane_slice[lane] >= 0) begin
      if (s_node_low_prev[gen_lane_slice[lane]] !== 1'b0) return -1;
      return gen_lane_slice[lane];
    end
    for (int s = 0; s < SLICES; s++) begin
      if (gen_uc_slices[s] && s_node_low_prev[s] === 1'b0) choices.push_back(s);
    end
    if (choices.size() == 0) return -1;
    return choices[rand_below(choices.size())];
  endfunction

  function automatic adm_bundle_t random_bundle();
    adm_bundle_t b = '0;
    bit [255:0]  taken = '0;
    int          mc_lane = -1;
    if (gen_groups.size() > 0 && chance(gen_mc_rate)) begin
      mc_lane = gen_mc_lane >= 0 ? gen_mc_lane : rand_below(4);
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (lane == mc_lane || (gen_groups.size() > 0 && chance(gen_mc_each))) begin
        int tag = chance(gen_tag_reuse) ? pick_pending_tag() : -1;
        if (tag < 0) tag = pick_tag(taken);
        if (tag >= 0) begin
          taken[tag] = 1'b1;
          b.valid[lane] = 1'b1;
          b.desc[64 * lane +: 64] = random_mc(gen_groups[rand_below(gen_groups.size())], tag);
        end
      end else if (chance(gen_uc_rate)) begin
        int slice = pick_uc_slice(lane);
        if (slice >= 0) begin
          b.valid[lane] = 1'b1;
          b.desc[64 * lane +: 64] = random_uc(slice, gen_lane_slice[lane] >= 0 ? gen_lane_port[lane] : -1);
        end
      end
    end
    return b;
  endfunction

  function automatic bit lane_blocked(adm_bundle_t b, int lane);
    bit [63:0] d = b.desc[64 * lane +: 64];
    if (!b.valid[lane] || d[63] || b.force_low) return 1'b0;
    return s_node_low_prev[d[53:51]] !== 1'b0;
  endfunction

  function automatic void drive_admission();
    bit [3:0] offer;
    adm_bundle_t shown;

    if (!adm_have) begin
      if (adm_script.size() > 0) begin
        adm_current     = adm_script.pop_front();
        adm_have        = 1'b1;
        adm_from_script = 1'b1;
      end else if (gen_adm) begin
        adm_current     = random_bundle();
        adm_have        = adm_current.valid != 4'h0;
        adm_from_script = 1'b0;
      end
    end

    // a tag offered in the cycle of its release and in the next one
    if (watch_tag >= 0 && release_now && release_now_tag == watch_tag[7:0] && !adm_have) begin
      adm_bundle_t now_bundle  = '0;
      adm_bundle_t next_bundle = '0;
      now_bundle.valid  = 4'b0001;
      now_bundle.desc[63:0] = random_mc(watch_group, watch_tag);
      next_bundle.valid = 4'b0001;
      next_bundle.desc[63:0] = random_mc(watch_group, watch_tag);
      adm_current       = now_bundle;
      adm_have          = 1'b1;
      adm_from_script   = 1'b1;
      adm_script.push_front(next_bundle);
      watch_hits++;
      watch_tag = -1;
    end

    // unicasts never go to a slice that was low on nodes last cycle
    offer = adm_have ? adm_current.valid : 4'h0;
    for (int lane = 0; lane < 4; lane++) begin
      if (adm_have && lane_blocked(adm_current, lane)) begin
        if (adm_from_script) offer = 4'h0;
        else begin
          adm_current.valid[lane] = 1'b0;
          offer[lane] = 1'b0;
        end
      end
    end

    // idle lanes carry junk, which the block must ignore
    shown = adm_current;
    for (int lane = 0; lane < 4; lane++) begin
      if (!offer[lane]) begin
        bit [31:0] upper = rand32();
        bit [31:0] lower = rand32();
        shown.desc[64 * lane +: 64] = hold_inputs ? 64'h0 : {upper, lower};
      end
    end
    adm_valid = offer;
    adm_desc  = shown.desc;

    if (offer != 4'h0) begin
      count_adm_offer_cycles++;
      if (s_adm_ready == 4'hF) count_adm_ready_cycles++;
    end
    for (int lane = 0; lane < 4; lane++) begin
      if (offer[lane] && s_adm_ready[lane] === 1'b1) begin
        admit_lane(adm_current.desc[64 * lane +: 64], adm_current.drop[lane]);
        adm_current.valid[lane] = 1'b0;
        last_adm_accept = cyc;
      end
    end
    if (adm_have && adm_current.valid == 4'h0) adm_have = 1'b0;
  endfunction

  function automatic void admit_lane(bit [63:0] d, bit dropped);
    count_in++;
    if (d[63] == 1'b0) begin
      int q = uc_queue(d);
      int s = q / 32;
      if (dropped) void'(model.admit_uc_dropped(d));
      else         void'(model.admit_uc(d));
      if (last_uc[s] < cyc - UC_QUIET && rst_n) begin
        event_due_t due;
        due.due         = cyc + 4;
        due.slice       = s;
        due.local_queue = q % 32;
        uc_event_due.push_back(due);
      end
      last_uc[s] = cyc;
    end else begin
      if (!model.admit_mc(d)) count_tag_drops++;
    end
  endfunction

  // =====================================================================
  // Release
  // =====================================================================

  // a release is noted before admission and applied after it, so a tag
  // offered in its release cycle still counts as pending
  function automatic void watch_release();
    if (release_now) begin
      model.release_tag(release_now_tag);
      count_rel++;
      last_release = cyc;
    end
    release_now = 1'b0;
  endfunction

  // =====================================================================
  // Dequeue driver
  // =====================================================================

  typedef struct packed {
    bit [3:0]  valid;
    bit [31:0] queue;
    bit [15:0] tag;
  } deq_bundle_t;

  localparam int DEQ_OFF    = 0;
  localparam int DEQ_RANDOM = 1;
  localparam int DEQ_DRAIN  = 2;
  localparam int DEQ_PAIRS  = 3;

  deq_bundle_t deq_script [$];
  deq_bundle_t deq_current;
  bit          deq_have        = 1'b0;
  int          gen_deq         = DEQ_OFF;
  int          gen_deq_rate    = 100;
  int          gen_deq_empty   = 0;
  bit [7:0]    gen_deq_slices  = 8'hFF;
  int          deq_on_event    = -1;
  int          deq_on_event_hits = 0;
  int          next_tag [4]    = '{0, 0, 0, 0};
  int          chosen   [QUEUES];
  deq_request  last_request;

  function automatic int free_tag(int lane, bit [15:0] used);
    for (int i = 0; i < 16; i++) begin
      int t = (next_tag[lane] + i) % 16;
      if (!model.tag_busy(lane, t)) begin
        next_tag[lane] = (t + 1) % 16;
        return t;
      end
    end
    return -1;
  endfunction

  function automatic int pick_queue(int slice);
    int choices [$];
    int lo = slice >= 0 ? 32 * slice : 0;
    int hi = slice >= 0 ? 32 * slice + 32 : QUEUES;
    for (int q = lo; q < hi; q++) begin
      if (gen_deq_slices[q / 32] && model.visible(q) - chosen[q] > 0) choices.push_back(q);
    end
    if (choices.size() == 0) return -1;
    return choices[rand_below(choices.size())];
  endfunction

  function automatic deq_bundle_t random_deq();
    deq_bundle_t b = '0;
    for (int q = 0; q < QUEUES; q++) chosen[q] = 0;
    for (int lane = 0; lane < 4; lane++) begin
      int q = -1;
      int slice = -1;
      if (gen_deq == DEQ_PAIRS) begin
        int base = int'(cyc % SLICES);
        slice = lane < 2 ? base : (lane == 2 ? (base + 3) % SLICES : (base + 6) % SLICES);
      end
      if (gen_deq == DEQ_DRAIN || chance(gen_deq_rate)) begin
        if (gen_deq != DEQ_DRAIN && chance(gen_deq_empty)) q = rand_below(QUEUES);
        else q = pick_queue(slice);
      end
      if (q >= 0) begin
        int t = free_tag(lane, 16'h0);
        if (t >= 0) begin
          b.valid[lane] = 1'b1;
          b.queue[8 * lane +: 8] = 8'(q);
          b.tag[4 * lane +: 4]   = 4'(t);
          chosen[q]++;
        end
      end
    end
    return b;
  endfunction

  function automatic void drive_dequeue();
    deq_bundle_t shown;
    bit [7:0]    slices_taken = 8'h0;
    bit          idle_before;

    if (!deq_have) begin
      if (deq_script.size() > 0) begin
        deq_current = deq_script.pop_front();
        for (int lane = 0; lane < 4; lane++) begin
          if (deq_current.valid[lane]) begin
            int t = free_tag(lane, 16'h0);
            if (t < 0) fail("bench: no free egress tag for a scripted dequeue");
            deq_current.tag[4 * lane +: 4] = 4'(t);
          end
        end
        deq_have = 1'b1;
      end else if (deq_on_event >= 0 && event_now[deq_on_event]) begin
        deq_current = '0;
        deq_current.valid[0] = 1'b1;
        deq_current.queue[7:0] = 8'(deq_on_event);
        deq_current.tag[3:0]   = 4'(free_tag(0, 16'h0));
        deq_have = 1'b1;
        deq_on_event_hits++;
      end else if (gen_deq != DEQ_OFF) begin
        deq_current = random_deq();
        deq_have    = deq_current.valid != 4'h0;
      end
    end

    shown = deq_current;
    if (!deq_have) shown.valid = 4'h0;
    for (int lane = 0; lane < 4; lane++) begin
      if (!shown.valid[lane]) begin
        bit [31:0] junk = hold_inputs ? 32'h0 : rand32();
        shown.queue[8 * lane +: 8] = junk[7:0];
        shown.tag[4 * lane +: 4]   = junk[11:8];
      end
    end
    eg_deq_valid = shown.valid;
    eg_deq_queue = shown.queue;
    eg_deq_tag   = shown.tag;

    idle_before = model.total_requests() == 0;
    for (int lane = 0; lane < 4; lane++) begin
      if (shown.valid[lane] && s_deq_ready[lane] === 1'b1) begin
        int q = deq_current.queue[8 * lane +: 8];
        int s = q / 32;
        deq_request r;
        model.deq_accept(lane, deq_current.tag[4 * lane +: 4], q);
        r = model.requests[q][model.requests[q].size() - 1];
        if (idle_before && !slices_taken[s] && rst_n) begin
          r.exact = 1'b1;
          exact_deq.push_back(r);
        end
        slices_taken[s] = 1'b1;
        last_request = r;
        deq_current.valid[lane] = 1'b0;
        last_deq_accept = cyc;
      end
    end
    if (deq_have && deq_current.valid == 4'h0) deq_have = 1'b0;
  endfunction

  // =====================================================================
  // AXI4-Lite master
  // =====================================================================

  localparam int CHECK_NONE   = 0;
  localparam int CHECK_MODEL  = 1;
  localparam int CHECK_VALUE  = 2;
  localparam int CHECK_SLVERR = 3;
  localparam int CHECK_ANY    = 4;

  class axi_item;
    bit        write;
    bit [17:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    int        check;
    bit [31:0] want;
    bit        addr_done;
    bit        data_done;
    bit        done;
    bit        lost;
    bit [1:0]  resp;
    bit [31:0] rdata;
    longint    accepted;
    longint    completed;
  endclass

  axi_item wr_queue [$];
  axi_item rd_queue [$];
  axi_item aw_item;
  axi_item w_item;
  axi_item ar_item;
  int      axi_outstanding = 4;
  int      axi_ready_rate  = 100;
  int      axi_skew_rate   = 0;
  int      axi_limit       = 20000;
  bit      axi_every_edge  = 1'b0;
  longint  axi_writes_done = 0;
  longint  axi_reads_done  = 0;

  function automatic axi_item axi_push(bit write, bit [17:0] addr, bit [31:0] data, bit [3:0] strb,
                                       int check, bit [31:0] want);
    axi_item it = new();
    it.write = write;
    it.addr  = addr;
    it.data  = data;
    it.strb  = strb;
    it.check = check;
    it.want  = want;
    if (write) begin
      wr_queue.push_back(it);
      if (check != CHECK_SLVERR) model.write_issue(addr, data, strb);
    end else begin
      // reads and writes may pass each other, so a checked read must not
      // race a write to its own address
      if (check == CHECK_MODEL) begin
        foreach (wr_queue[i]) begin
          if (wr_queue[i].addr == addr) fail($sformatf("bench: read of %05h races a write to it", addr));
        end
      end
      rd_queue.push_back(it);
    end
    return it;
  endfunction

  // responses of an AXI reset are lost
  function automatic void axi_flush();
    foreach (wr_queue[i]) begin
      wr_queue[i].lost = 1'b1;
      wr_queue[i].done = 1'b1;
    end
    foreach (rd_queue[i]) begin
      rd_queue[i].lost = 1'b1;
      rd_queue[i].done = 1'b1;
    end
    wr_queue.delete();
    rd_queue.delete();
    aw_item     = null;
    w_item      = null;
    ar_item     = null;
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    axi_arvalid = 1'b0;
    axi_bready  = 1'b0;
    axi_rready  = 1'b0;
  endfunction

  function automatic void axi_engine();
    if (!axi_rst_n) begin
      axi_awvalid = 1'b0;
      axi_wvalid  = 1'b0;
      axi_arvalid = 1'b0;
      axi_bready  = 1'b0;
      axi_rready  = 1'b0;
      return;
    end
    if (axi_rise < 0 || cyc < axi_rise + 2) return;

    // With test_mode high every core_clk edge is an axi_clk edge, which
    // the phase rule of the chip integration notes (section 3.2) does
    // not cover, so the inputs change and the handshakes are taken in
    // every cycle.
    if (axi_every_edge) begin
      axi_drive();
      axi_edge();
    end else if (s_phase === 1'b1) axi_edge();
    else axi_drive();
  endfunction

  // this cycle ends on an axi_clk edge: take the handshakes
  function automatic void axi_edge();
    if (axi_awvalid && s_awready === 1'b1) begin
      aw_item.addr_done = 1'b1;
      aw_item.accepted  = cyc;
      last_axi_accept   = cyc;
      aw_item = null;
    end
    if (axi_wvalid && s_wready === 1'b1) begin
      w_item.data_done = 1'b1;
      w_item = null;
    end
    if (axi_arvalid && s_arready === 1'b1) begin
      ar_item.addr_done = 1'b1;
      ar_item.accepted  = cyc;
      last_axi_accept   = cyc;
      ar_item = null;
    end
    if (s_bvalid === 1'b1 && axi_bready) begin
      axi_item it = null;
      foreach (wr_queue[i]) begin
        if (wr_queue[i].addr_done && wr_queue[i].data_done) begin
          it = wr_queue[i];
          wr_queue.delete(i);
          break;
        end
      end
      if (it == null) fail("write response with no accepted write");
      else complete_write(it);
    end
    if (s_rvalid === 1'b1 && axi_rready) begin
      axi_item it = null;
      foreach (rd_queue[i]) begin
        if (rd_queue[i].addr_done) begin
          it = rd_queue[i];
          rd_queue.delete(i);
          break;
        end
      end
      if (it == null) fail("read data with no accepted read");
      else complete_read(it);
    end
  endfunction

  function automatic void complete_write(axi_item it);
    it.done      = 1'b1;
    it.resp      = s_bresp;
    it.completed = cyc;
    axi_writes_done++;
    if (it.check == CHECK_ANY) begin
      if (s_bresp === RESP_OKAY) model.write_done(it.addr, it.data, it.strb);
    end else if (it.check == CHECK_SLVERR) begin
      if (s_bresp !== RESP_SLVERR) fail($sformatf("write to %05h during core reset answered %b, not SLVERR", it.addr, s_bresp));
    end else begin
      if (s_bresp !== RESP_OKAY) fail($sformatf("write to %05h answered %b", it.addr, s_bresp));
      model.write_done(it.addr, it.data, it.strb);
    end
  endfunction

  function automatic void complete_read(axi_item it);
    it.done      = 1'b1;
    it.resp      = s_rresp;
    it.rdata     = s_rdata;
    it.completed = cyc;
    axi_reads_done++;
    case (it.check)
      CHECK_MODEL: begin
        bit [31:0] want = model.read_value(it.addr);
        if (!model.read_defined(it.addr)) fail($sformatf("bench: read of unwritten replica word %05h", it.addr));
        if (s_rresp !== RESP_OKAY) fail($sformatf("read of %05h answered %b", it.addr, s_rresp));
        if (s_rdata !== want) fail($sformatf("read of %05h returned %08h, expected %08h", it.addr, s_rdata, want));
      end
      CHECK_VALUE: begin
        if (s_rresp !== RESP_OKAY) fail($sformatf("read of %05h answered %b", it.addr, s_rresp));
        if (s_rdata !== it.want) fail($sformatf("read of %05h returned %08h, expected %08h", it.addr, s_rdata, it.want));
      end
      CHECK_SLVERR: begin
        if (s_rresp !== RESP_SLVERR) fail($sformatf("read of %05h during core reset answered %b, not SLVERR", it.addr, s_rresp));
        if (s_rdata !== 32'h0) fail($sformatf("read of %05h during core reset returned %08h, not zero", it.addr, s_rdata));
      end
      default: begin
        if (s_rresp !== RESP_OKAY) fail($sformatf("read of %05h answered %b", it.addr, s_rresp));
      end
    endcase
  endfunction

  // this cycle follows an axi_clk edge: change the inputs
  function automatic void axi_drive();
    if (aw_item == null) begin
      axi_awvalid = 1'b0;
      for (int i = 0; i < wr_queue.size() && i < axi_outstanding; i++) begin
        if (!wr_queue[i].addr_done) begin
          aw_item = wr_queue[i];
          break;
        end
      end
      if (aw_item != null) begin
        axi_awvalid = 1'b1;
        axi_awaddr  = aw_item.addr;
      end else begin
        axi_awaddr  = hold_inputs ? 18'h0 : 18'(rand32());
      end
    end
    if (w_item == null) begin
      axi_wvalid = 1'b0;
      for (int i = 0; i < wr_queue.size() && i < axi_outstanding; i++) begin
        if (!wr_queue[i].data_done) begin
          if (!wr_queue[i].addr_done && wr_queue[i] != aw_item) break;
          if (chance(axi_skew_rate)) break;
          w_item = wr_queue[i];
          break;
        end
      end
      if (w_item != null) begin
        axi_wvalid = 1'b1;
        axi_wdata  = w_item.data;
        axi_wstrb  = w_item.strb;
      end else begin
        axi_wdata  = hold_inputs ? 32'h0 : rand32();
        axi_wstrb  = hold_inputs ? 4'h0 : 4'(rand32());
      end
    end
    if (ar_item == null) begin
      axi_arvalid = 1'b0;
      for (int i = 0; i < rd_queue.size() && i < axi_outstanding; i++) begin
        if (!rd_queue[i].addr_done) begin
          ar_item = rd_queue[i];
          break;
        end
      end
      if (ar_item != null) begin
        axi_arvalid = 1'b1;
        axi_araddr  = ar_item.addr;
      end else begin
        axi_araddr  = hold_inputs ? 18'h0 : 18'(rand32());
      end
    end
    axi_bready = hold_inputs ? 1'b1 : chance(axi_ready_rate);
    axi_rready = hold_inputs ? 1'b1 : chance(axi_ready_rate);
  endfunction

  task automatic axi_wait(axi_item it);
    longint start = cyc;
    while (!it.done) begin
      step(1);
      if (cyc - start > axi_limit) begin
        fail($sformatf("AXI access to %05h never completed (%0d cycles)", it.addr, axi_limit));
        finish_bench();
      end
    end
  endtask

  task automatic axi_wait_all();
    longint start = cyc;
    while (wr_queue.size() > 0 || rd_queue.size() > 0) begin
      step(1);
      if (cyc - start > 20 * axi_limit) begin
        fail($sformatf("AXI accesses never completed (%0d cycles, %0d writes and %0d reads open)",
                       20 * axi_limit, wr_queue.size(), rd_queue.size()));
        finish_bench();
      end
    end
  endtask

  task automatic write_reg(bit [17:0] addr, bit [31:0] data, bit [3:0] strb = 4'hF);
    axi_item it = axi_push(1'b1, addr, data, strb, CHECK_MODEL, 0);
    axi_wait(it);
  endtask

  function automatic void check_reg(bit [17:0] addr);
    void'(axi_push(1'b0, addr, 0, 0, CHECK_MODEL, 0));
  endfunction

  function automatic void expect_reg(bit [17:0] addr, bit [31:0] value);
    void'(axi_push(1'b0, addr, 0, 0, CHECK_VALUE, value));
  endfunction

  task automatic read_reg(bit [17:0] addr, output bit [31:0] value);
    axi_item it = axi_push(1'b0, addr, 0, 0, CHECK_NONE, 0);
    axi_wait(it);
    value = it.rdata;
  endtask

  function automatic bit [17:0] slice_base(int s);
    return 18'h10000 + 18'(s) * 18'h4000;
  endfunction

  // =====================================================================
  // Per-cycle rules
  // =====================================================================

  longint phase_errors = 0;
  longint idle_errors  = 0;

  // last cycle of a test_mode window, whose extra axi_clk edges the
  // phase checks must not count
  longint test_mode_until = -100;

  function automatic void check_cycle_rules();
    if (cyc < RESET_REACH) return;
    if (s_adm_ready !== 4'h0 && s_adm_ready !== 4'hF) fail($sformatf("adm_ready lanes differ: %b", s_adm_ready));
    if (s_deq_ready !== 4'h0 && s_deq_ready !== 4'hF) fail($sformatf("eg_deq_ready lanes differ: %b", s_deq_ready));

    if (core_closed()) begin
      if (s_adm_ready !== 4'h0) fail("adm_ready high during core reset or head clear");
      if (s_deq_ready !== 4'h0) fail("eg_deq_ready high during core reset or head clear");
      if (s_awready === 1'b1 || s_wready === 1'b1 || s_arready === 1'b1) begin
        fail("AXI ready high during core reset or head clear");
      end
    end
    if (core_held()) begin
      if (s_rsp_valid !== 4'h0) fail("eg_rsp_valid during core reset");
      if (s_enq_valid !== 8'h0) fail("eg_enq_valid during core reset");
      if (s_rel_valid !== 1'b0) fail("rel_valid during core reset");
    end

    // with nothing in flight the block must take traffic
    if (rst_n && core_ready_rise > rst_rise && !core_closed() && idle_errors < 5) begin
      if (cyc > last_adm_accept + 32 && model.pending_count() == 0 && s_adm_ready !== 4'hF) begin
        idle_errors++;
        fail("adm_ready low in an idle block");
      end
      if (cyc > last_deq_accept + 32 && s_deq_ready !== 4'hF) begin
        idle_errors++;
        fail("eg_deq_ready low with no dequeue in flight");
      end
    end

    if (axi_held()) begin
      if (s_phase_raw !== 1'b0) fail("axi_phase high during AXI reset");
      if (s_awready === 1'b1 || s_wready === 1'b1 || s_arready === 1'b1 ||
          s_bvalid === 1'b1 || s_rvalid === 1'b1) fail("AXI ready or valid high during AXI reset");
    end

    // axi_clk edges alternate, and AXI outputs move only on them
    if (axi_running() && cyc > test_mode_until + 2 && phase_errors < 5) begin
      if (s_phase === s_phase_prev) begin
        phase_errors++;
        fail("axi_phase did not alternate");
      end
      if (s_phase === 1'b1 && s_phase_prev === 1'b0 && s_axi_outputs !== s_axi_outputs_prev) begin
        phase_errors++;
        fail($sformatf("AXI outputs changed on a core_clk edge that is not an axi_clk edge (%h to %h)",
                       s_axi_outputs_prev, s_axi_outputs));
      end
    end
    if (watch_arready_from >= 0 && arready_first < watch_arready_from && cyc >= watch_arready_from &&
        s_phase === 1'b1 && s_arready === 1'b1) begin
      arready_first = cyc;
    end
  endfunction

  // ---------------------------------------------------------------------
  // adm_node_low against the bounds that the model gives
  // ---------------------------------------------------------------------

  localparam int LOW_WINDOW = 12;
  int     low_lo [SLICES][LOW_WINDOW];
  int     low_hi [SLICES][LOW_WINDOW];
  int     low_fill = 0;
  longint low_errors = 0;

  function automatic void check_node_low();
    if (model.free_base < 0 || core_closed() || cyc < core_ready_rise + 4) begin
      low_fill = 0;
      return;
    end
    for (int s = 0; s < SLICES; s++) begin
      int lo = model.free_base - model.held(s);
      int hi = lo + model.outstanding_deq(s) + model.unappended(s) + model.unknown_n[s];
      int min_lo = lo;
      int max_hi = hi;
      for (int i = LOW_WINDOW - 1; i > 0; i--) begin
        low_lo[s][i] = low_lo[s][i - 1];
        low_hi[s][i] = low_hi[s][i - 1];
      end
      low_lo[s][0] = lo;
      low_hi[s][0] = hi;
      if (low_fill < LOW_WINDOW) continue;
      for (int i = 0; i < LOW_WINDOW; i++) begin
        if (low_lo[s][i] < min_lo) min_lo = low_lo[s][i];
        if (low_hi[s][i] > max_hi) max_hi = low_hi[s][i];
      end
      if (low_errors < 5 && s_node_low[s] === 1'b1 && min_lo >= RESERVE) begin
        low_errors++;
        fail($sformatf("adm_node_low[%0d] high with at least %0d nodes available", s, min_lo));
      end
      if (low_errors < 5 && s_node_low[s] === 1'b0 && max_hi < RESERVE) begin
        low_errors++;
        fail($sformatf("adm_node_low[%0d] low with at most %0d nodes available", s, max_hi));
      end
    end
    if (low_fill < LOW_WINDOW) low_fill++;
  endfunction

  // one line of port activity a cycle, for debugging a failure
  function automatic void trace_cycle();
    string line = $sformatf("%0d: adm v%b r%b", cyc, adm_valid, s_adm_ready);
    for (int lane = 0; lane < 4; lane++) begin
      if (adm_valid[lane]) begin
        bit [63:0] d = adm_desc[64 * lane +: 64];
        if (d[63]) line = {line, $sformatf(" m%0d:t%0d", d[59:49], d[41:34])};
        else line = {line, $sformatf(" u%0d", uc_queue(d))};
      end
    end
    line = {line, $sformatf(" | deq v%b r%b", eg_deq_valid, s_deq_ready)};
    for (int lane = 0; lane < 4; lane++) if (eg_deq_valid[lane]) line = {line, $sformatf(" q%0d", eg_deq_queue[8 * lane +: 8])};
    line = {line, " | rsp"};
    for (int lane = 0; lane < 4; lane++) if (s_rsp_valid[lane]) line = {line, $sformatf(" %02h%s", s_rsp_tag[6 * lane +: 6], s_rsp_empty[lane] ? "e" : "")};
    line = {line, " | enq"};
    for (int s = 0; s < SLICES; s++) if (s_enq_valid[s]) line = {line, $sformatf(" %0d", 32 * s + s_enq_queue[5 * s +: 5])};
    if (s_rel_valid) line = {line, $sformatf(" | rel %0d", s_rel_tag)};
    line = {line, $sformatf(" | low %b ph %b", s_node_low, s_phase)};
    $display("%s", line);
  endfunction

  // =====================================================================
  // Common sequences
  // =====================================================================

  longint ready_delay = -1;

  function automatic longint first_arready(longint from);
    return arready_first >= from ? arready_first : -1;
  endfunction

  // With test_mode high every clock gate is open and axi_clk runs at the
  // core rate, so the window is kept clear of AXI handshakes.
  task automatic test_mode_window(int cycles);
    test_mode       = 1'b1;
    test_mode_until = cyc + cycles;
    step(cycles);
    test_mode       = 1'b0;
  endtask

  task automatic wait_core_ready();
    longint start = cyc;
    while (!(s_adm_ready === 4'hF && s_deq_ready === 4'hF)) begin
      step(1);
      if (cyc - start > 3000) begin
        fail("core never became ready after reset");
        finish_bench();
      end
    end
    ready_delay = core_ready_rise - rst_rise;
    if (ready_delay < 257 || ready_delay > 272) begin
      fail($sformatf("ready rose %0d cycles after rst_n, expected 257 to 272", ready_delay));
    end
  endtask

  task automatic learn_free_nodes();
    bit [31:0] value;
    for (int s = 0; s < SLICES; s++) begin
      read_reg(slice_base(s) + 18'h3000, value);
      if (model.free_base < 0) begin
        model.free_base = value;
        $display("free nodes after reset: %0d", value);
        if (value != 992 && value != 1024) fail($sformatf("FREE_NODES reads %0d after reset", value));
      end else if (value != model.free_base) begin
        fail($sformatf("FREE_NODES of slice %0d reads %0d after reset, slice 0 read %0d", s, value, model.free_base));
      end
    end
  endtask

  task automatic reset_sequence();
    want_rst_n     = 1'b0;
    want_axi_rst_n = 1'b0;
    step(8);
    want_axi_rst_n = 1'b1;
    step(6);
    want_rst_n = 1'b1;
    wait_core_ready();
  endtask

  task automatic start_up();
    reset_sequence();
    learn_free_nodes();
  endtask

  task automatic traffic_off();
    gen_adm = 1'b0;
    gen_deq = DEQ_OFF;
    while (adm_have || adm_script.size() > 0 || deq_have || deq_script.size() > 0) step(1);
  endtask

  // dequeue everything and wait for every release
  task automatic drain(int limit = 20000);
    longint start = cyc;
    gen_adm = 1'b0;
    gen_mc_rate = 0;
    while (adm_have || adm_script.size() > 0) step(1);
    gen_deq = DEQ_DRAIN;
    gen_deq_slices = 8'hFF;
    while (model.total_stored() > 0 || model.total_requests() > 0 || model.pending_count() > 0 ||
           deq_have || deq_script.size() > 0) begin
      step(1);
      if (cyc - start > limit) begin
        fail($sformatf("drain stuck: %0d nodes, %0d requests, %0d tags pending",
                       model.total_stored(), model.total_requests(), model.pending_count()));
        finish_bench();
      end
    end
    gen_deq = DEQ_OFF;
  endtask

  task automatic quiesce(string label);
    drain();
    step(24);
    model.check_drained();
    if (s_adm_ready !== 4'hF || s_deq_ready !== 4'hF) fail($sformatf("%s: ready low in a quiet block", label));
    if (s_node_low !== 8'h0) fail($sformatf("%s: adm_node_low %b in an empty block", label, s_node_low));
    check_counters();
    axi_wait_all();
  endtask

  function automatic void check_counters();
    check_reg(18'h0000C);
    check_reg(18'h00008);
    for (int s = 0; s < SLICES; s++) begin
      check_reg(slice_base(s) + 18'h3000);
      check_reg(slice_base(s) + 18'h3004);
      check_reg(slice_base(s) + 18'h3008);
    end
  endfunction

  // Bytes of a replica word that were never written are written as zero
  // with the list, so that the whole word can be read back.
  function automatic void fill_unwritten(int s, int word, inout bit [3:0] strb);
    for (int b = 0; b < 4; b++) begin
      if (!model.rec_known[s][4 * word + b] && model.rec_busy[s][4 * word + b] == 0) strb[b] = 1'b1;
    end
  endfunction

  // records of a list, then its head
  function automatic void program_list(int s, int g, int start, bit [7:0] recs [$]);
    int first = 2 * start;
    int i = 0;
    bit [4:0] count = 5'(recs.size());
    while (i < recs.size()) begin
      int word = (first + i) / 4;
      bit [31:0] data = 32'h0;
      bit [3:0]  strb = 4'h0;
      while (i < recs.size() && (first + i) / 4 == word) begin
        int b = (first + i) % 4;
        data[8 * b +: 8] = recs[i];
        strb[b] = 1'b1;
        i++;
      end
      fill_unwritten(s, word, strb);
      void'(axi_push(1'b1, slice_base(s) + 18'h2000 + 18'(4 * word), data, strb, CHECK_MODEL, 0));
    end
    void'(axi_push(1'b1, slice_base(s) + 18'(4 * g), {16'h0, count, 11'(start)}, 4'b0011, CHECK_MODEL, 0));
  endfunction

  function automatic bit [7:0] record(int port, int copy_id);
    return {2'(port), 6'(copy_id)};
  endfunction

  // the same number of replicas in every slice, ports and IDs spread
  function automatic void program_uniform(int g, int start, int count);
    for (int s = 0; s < SLICES; s++) begin
      bit [7:0] recs [$];
      for (int i = 0; i < count; i++) recs.push_back(record((i + s + g) % 4, (g + 3 * i + s) % 64));
      program_list(s, g, start, recs);
    end
  endfunction

  function automatic void set_traffic(int uc_rate, int mc_rate, int deq_rate);
    gen_uc_rate  = uc_rate;
    gen_mc_rate  = mc_rate;
    gen_deq_rate = deq_rate;
    gen_adm      = 1'b1;
    gen_deq      = deq_rate > 0 ? DEQ_RANDOM : DEQ_OFF;
  endfunction

  function automatic adm_bundle_t bundle1(int lane, bit [63:0] d);
    adm_bundle_t b = '0;
    b.valid[lane] = 1'b1;
    b.desc[64 * lane +: 64] = d;
    return b;
  endfunction

  function automatic deq_bundle_t deq1(int lane, int q);
    deq_bundle_t b = '0;
    b.valid[lane] = 1'b1;
    b.queue[8 * lane +: 8] = 8'(q);
    return b;
  endfunction

  // =====================================================================
  // End of run
  // =====================================================================

  task automatic finish_bench();
    $display("cycles %0d, admitted %0d (unicast %0d, multicast %0d, tag drops %0d), copies %0d",
             cyc, count_in, model.stat_uc_admitted, model.stat_mc_admitted, count_tag_drops, model.stat_copies);
    $display("responses %0d (empty %0d), enqueue events %0d, releases %0d, AXI writes %0d reads %0d, max latency %0d",
             count_out, model.stat_empty, count_enq, count_rel, axi_writes_done, axi_reads_done, latency_max);
    $display("latency held exactly: %0d unicast events at t+4, %0d responses at t+7",
             exact_uc_checks, exact_deq_checks);
    $display("open slice decisions: %0d accepted, %0d dropped; copies under a head write: %0d, %0d from the new head",
             model.stat_open_accepted, model.stat_open_dropped, model.stat_two_heads, model.stat_new_head);
    $display("FIGURE cycles %0d", cyc);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("%0d errors", error_count);
      $display("BENCH FAIL");
    end
    $finish;
  endtask

  // =====================================================================
  // Tests
  // =====================================================================

  task automatic run_test();
    if (test_name == "all_groups" && watchdog == 40000) begin
      int full_slices = 1;
      void'($value$plusargs("slices=%d", full_slices));
      watchdog = 60000 * full_slices + 60000;
    end
    if (test_name == "exhaust" && watchdog == 40000) watchdog = 120000;
    case (test_name)
      "workload":     test_workload();
      "resets":       test_resets();
      "groups":       test_groups();
      "all_groups":   test_all_groups();
      "head_write":   test_head_write();
      "replica_move": test_replica_move();
      "exhaust":      test_exhaust();
      "lanes":        test_lanes();
      "fields":       test_fields();
      "registers":    test_registers();
      "random":       test_random();
      "test_mode_dequeue": test_mode_dequeue();
      "test_mode_unicast": test_mode_unicast();
      "test_mode_axi":     test_mode_axi();
      "test_mode_groups":  test_mode_groups();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_bench();
  endtask

  `include "mqm_tests.svh"

endmodule
