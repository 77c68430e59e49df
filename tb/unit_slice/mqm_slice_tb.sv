// ---------------------------------------------------------------------
// mqm_slice_tb.sv
// Unit testbench of the slice at its own ports
// ---------------------------------------------------------------------

`timescale 1ns/1ps

module mqm_slice_tb;

  // =====================================================================
  // Design under test
  // =====================================================================

  logic        clk         = 1'b0;
  logic        rst_n       = 1'b0;
  logic        test_mode   = 1'b0;
  logic        scan_en     = 1'b0;
  logic [3:0]  scan_in     = '0;
  wire  [3:0]  scan_out;
  logic [2:0]  slice_id    = 3'd2;
  logic [1:0]  pipe_id     = 2'd1;

  logic        uc_valid    = 1'b0;
  logic [4:0]  uc_queue    = '0;
  logic [46:0] uc_payload  = '0;
  wire         uc_node_low;
  logic        mc_valid    = 1'b0;
  logic [10:0] mc_group    = '0;
  logic [2:0]  mc_class    = '0;
  logic [46:0] mc_payload  = '0;
  wire         mc_credit;
  wire  [4:0]  cnt_count;
  logic        deq_valid   = 1'b0;
  logic [4:0]  deq_queue   = '0;
  logic [5:0]  deq_tag     = '0;
  wire         rsp_valid;
  wire  [4:0]  rsp_queue;
  wire  [5:0]  rsp_tag;
  wire         rsp_empty;
  wire  [53:0] rsp_payload;
  wire         enq_valid;
  wire  [4:0]  enq_queue;
  logic        cfg_valid   = 1'b0;
  logic        cfg_write   = 1'b0;
  logic [11:0] cfg_addr    = '0;
  logic [31:0] cfg_wdata   = '0;
  logic [3:0]  cfg_wstrb   = '0;
  wire         cfg_done;
  wire  [31:0] cfg_rdata;
  wire         cfg_ready;
  logic [3:0]  spare_in    = '0;
  wire  [11:0] spare_out;

  mqm_slice dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .slice_id    (slice_id),
    .pipe_id     (pipe_id),
    .uc_valid    (uc_valid),
    .uc_queue    (uc_queue),
    .uc_payload  (uc_payload),
    .uc_node_low (uc_node_low),
    .mc_valid    (mc_valid),
    .mc_group    (mc_group),
    .mc_class    (mc_class),
    .mc_payload  (mc_payload),
    .mc_credit   (mc_credit),
    .cnt_count   (cnt_count),
    .deq_valid   (deq_valid),
    .deq_queue   (deq_queue),
    .deq_tag     (deq_tag),
    .rsp_valid   (rsp_valid),
    .rsp_queue   (rsp_queue),
    .rsp_tag     (rsp_tag),
    .rsp_empty   (rsp_empty),
    .rsp_payload (rsp_payload),
    .enq_valid   (enq_valid),
    .enq_queue   (enq_queue),
    .cfg_valid   (cfg_valid),
    .cfg_write   (cfg_write),
    .cfg_addr    (cfg_addr),
    .cfg_wdata   (cfg_wdata),
    .cfg_wstrb   (cfg_wstrb),
    .cfg_done    (cfg_done),
    .cfg_rdata   (cfg_rdata),
    .cfg_ready   (cfg_ready),
    .spare_in    (spare_in),
    .spare_out   (spare_out)
  );

  always #1 clk = ~clk;

  // =====================================================================
  // Clock gate enables
  // =====================================================================

  // Every gate of the slice, read through the hierarchy. A gate that is
  // open while the slice is idle costs power and shows at no port.
  function automatic string open_gates();
    string open = "";
    if (dut.u_root_gate.enable)               open = {open, " root"};
    if (dut.u_uc_gate.enable)                 open = {open, " uc"};
    if (dut.u_mc_gate.enable)                 open = {open, " mc"};
    if (dut.u_deq_gate.enable)                open = {open, " deq"};
    if (dut.u_cfg_gate.enable)                open = {open, " cfg"};
    if (dut.u_free_list.u_pool_gate.enable)   open = {open, " free_list.pool"};
    if (dut.u_dequeue.u_request_gate.enable)  open = {open, " dequeue.request"};
    if (dut.u_dequeue.u_response_gate.enable) open = {open, " dequeue.response"};
    if (dut.u_lookup.u_lookup_gate.enable)    open = {open, " lookup"};
    if (dut.u_walker.u_walker_gate.enable)    open = {open, " walker"};
    if (dut.u_walker.u_candidate_gate.enable) open = {open, " walker.candidate"};
    if (dut.u_walker.g_segment[0].u_gate.enable || dut.u_walker.g_segment[1].u_gate.enable ||
        dut.u_walker.g_segment[2].u_gate.enable) open = {open, " walker.segment"};
    if (group_gates() != 16'h0) open = {open, $sformatf(" free_list.group %h", group_gates())};
    if (queue_gates() != 32'h0) open = {open, $sformatf(" queue_state.queue %h", queue_gates())};
    if (fifo_gates() != 8'h0)   open = {open, $sformatf(" walk_fifo.slot %h", fifo_gates())};
    return open;
  endfunction

  function automatic logic [15:0] group_gates();
    return {dut.u_free_list.g_group[15].u_gate.enable, dut.u_free_list.g_group[14].u_gate.enable,
            dut.u_free_list.g_group[13].u_gate.enable, dut.u_free_list.g_group[12].u_gate.enable,
            dut.u_free_list.g_group[11].u_gate.enable, dut.u_free_list.g_group[10].u_gate.enable,
            dut.u_free_list.g_group[9].u_gate.enable,  dut.u_free_list.g_group[8].u_gate.enable,
            dut.u_free_list.g_group[7].u_gate.enable,  dut.u_free_list.g_group[6].u_gate.enable,
            dut.u_free_list.g_group[5].u_gate.enable,  dut.u_free_list.g_group[4].u_gate.enable,
            dut.u_free_list.g_group[3].u_gate.enable,  dut.u_free_list.g_group[2].u_gate.enable,
            dut.u_free_list.g_group[1].u_gate.enable,  dut.u_free_list.g_group[0].u_gate.enable};
  endfunction

  function automatic logic [31:0] queue_gates();
    logic [31:0] open;
    open[0]  = dut.u_queue_state.g_queue[0].u_gate.enable;
    open[1]  = dut.u_queue_state.g_queue[1].u_gate.enable;
    open[2]  = dut.u_queue_state.g_queue[2].u_gate.enable;
    open[3]  = dut.u_queue_state.g_queue[3].u_gate.enable;
    open[4]  = dut.u_queue_state.g_queue[4].u_gate.enable;
    open[5]  = dut.u_queue_state.g_queue[5].u_gate.enable;
    open[6]  = dut.u_queue_state.g_queue[6].u_gate.enable;
    open[7]  = dut.u_queue_state.g_queue[7].u_gate.enable;
    open[8]  = dut.u_queue_state.g_queue[8].u_gate.enable;
    open[9]  = dut.u_queue_state.g_queue[9].u_gate.enable;
    open[10] = dut.u_queue_state.g_queue[10].u_gate.enable;
    open[11] = dut.u_queue_state.g_queue[11].u_gate.enable;
    open[12] = dut.u_queue_state.g_queue[12].u_gate.enable;
    open[13] = dut.u_queue_state.g_queue[13].u_gate.enable;
    open[14] = dut.u_queue_state.g_queue[14].u_gate.enable;
    open[15] = dut.u_queue_state.g_queue[15].u_gate.enable;
    open[16] = dut.u_queue_state.g_queue[16].u_gate.enable;
    open[17] = dut.u_queue_state.g_queue[17].u_gate.enable;
    open[18] = dut.u_queue_state.g_queue[18].u_gate.enable;
    open[19] = dut.u_queue_state.g_queue[19].u_gate.enable;
    open[20] = dut.u_queue_state.g_queue[20].u_gate.enable;
    open[21] = dut.u_queue_state.g_queue[21].u_gate.enable;
    open[22] = dut.u_queue_state.g_queue[22].u_gate.enable;
    open[23] = dut.u_queue_state.g_queue[23].u_gate.enable;
    open[24] = dut.u_queue_state.g_queue[24].u_gate.enable;
    open[25] = dut.u_queue_state.g_queue[25].u_gate.enable;
    open[26] = dut.u_queue_state.g_queue[26].u_gate.enable;
    open[27] = dut.u_queue_state.g_queue[27].u_gate.enable;
    open[28] = dut.u_queue_state.g_queue[28].u_gate.enable;
    open[29] = dut.u_queue_state.g_queue[29].u_gate.enable;
    open[30] = dut.u_queue_state.g_queue[30].u_gate.enable;
    open[31] = dut.u_queue_state.g_queue[31].u_gate.enable;
    return open;
  endfunction

  function automatic logic [7:0] fifo_gates();
    return {dut.u_walk_fifo.g_slot[7].u_gate.enable, dut.u_walk_fifo.g_slot[6].u_gate.enable,
            dut.u_walk_fifo.g_slot[5].u_gate.enable, dut.u_walk_fifo.g_slot[4].u_gate.enable,
            dut.u_walk_fifo.g_slot[3].u_gate.enable, dut.u_walk_fifo.g_slot[2].u_gate.enable,
            dut.u_walk_fifo.g_slot[1].u_gate.enable, dut.u_walk_fifo.g_slot[0].u_gate.enable};
  endfunction

  // =====================================================================
  // Bench state
  // =====================================================================

  localparam int NODES       = 1024;
  localparam int FREE_AFTER  = NODES - 32;

  localparam bit [11:0] FREE_NODES = 12'hC00;
  localparam bit [11:0] MC_DROPS   = 12'hC01;
  localparam bit [11:0] UC_DROPS   = 12'hC02;

  string       test_name   = "idle_gates";
  int          seed        = 1;
  int          cycle       = 0;
  int          error_count = 0;
  int          cycle_limit = 40000;

  // Reference model
  logic [53:0] stored [32][$];
  int          signalled [32];
  int          requested [32];
  logic [15:0] heads [2048];
  logic [7:0]  records [4096];

  typedef struct {
    int          cycle;
    int          queue;
    logic [5:0]  tag;
    bit          empty;
  } request_t;

  typedef struct {
    int          cycle;
    int          count;
  } lookup_t;

  request_t    requests [$];
  lookup_t     lookups [$];
  int          events_due [32];
  int          credits;
  int          next_deq_tag = 0;
  event        cycle_done;

  // Idle window checks
  bit          watch_gates    = 1'b0;
  int          gate_checks    = 0;
  int          gate_reports   = 0;

  // Figures
  int          unicasts       = 0;
  int          multicasts     = 0;
  int          responses      = 0;
  int          empty_answers  = 0;
  int          events         = 0;
  int          accesses       = 0;
  int          cfg_dones      = 0;

  logic [63:0] random_state = 64'h2545_f491_4f6c_dd1d;

  function automatic int random_below(int limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    if (limit <= 0) return 0;
    return int'(random_state[47:16] % 32'(limit));
  endfunction

  function automatic logic [31:0] random_word();
    return {16'(random_below(65536)), 16'(random_below(65536))};
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count <= 25) $display("ERROR cycle %0d: %s", cycle, message);
  endfunction

  function automatic void clear_model();
    for (int q = 0; q < 32; q++) begin
      stored[q].delete();
      signalled[q]  = 0;
      requested[q]  = 0;
      events_due[q] = 0;
    end
    for (int g = 0; g < 2048; g++) heads[g] = 16'h0;
    requests.delete();
    lookups.delete();
    credits = 8;
  endfunction

  function automatic int events_left();
    int total = 0;
    for (int q = 0; q < 32; q++) total += events_due[q];
    return total;
  endfunction

  function automatic int held_nodes();
    int total = 0;
    for (int q = 0; q < 32; q++) total += stored[q].size();
    return total;
  endfunction

  // =====================================================================
  // Checks at the falling edge
  // =====================================================================

  // Outputs are registered, so at the falling edge they still hold what
  // the last rising edge gave them.
  function automatic void check_outputs();
    if (!rst_n) return;

    // Enqueue events. Unicasts and replicas use separate queues, so the
    // order within a queue is known.
    if (enq_valid === 1'b1) begin
      events++;
      if ($isunknown(enq_queue) || events_due[enq_queue] == 0) begin
        fail($sformatf("enqueue event for queue %0d, none expected", enq_queue));
      end else begin
        events_due[enq_queue]--;
        signalled[enq_queue]++;
      end
    end else if (enq_valid !== 1'b0) begin
      fail("enq_valid unknown");
    end

    // Responses exactly three cycles after their request
    if (requests.size() > 0 && requests[0].cycle + 3 == cycle) begin
      request_t r = requests.pop_front();
      requested[r.queue]--;
      if (rsp_valid !== 1'b1) begin
        fail($sformatf("no response for the dequeue of queue %0d", r.queue));
      end else begin
        responses++;
        if (rsp_queue !== 5'(r.queue) || rsp_tag !== r.tag) begin
          fail($sformatf("response for queue %0d tag %0d, expected queue %0d tag %0d",
                         rsp_queue, rsp_tag, r.queue, r.tag));
        end
        if (r.empty) begin
          empty_answers++;
          if (rsp_empty !== 1'b1) fail($sformatf("queue %0d answered %h, expected empty", r.queue, rsp_payload));
          if (rsp_payload !== 54'h0) fail($sformatf("empty answer of queue %0d carries %h", r.queue, rsp_payload));
        end else begin
          logic [53:0] want = stored[r.queue].pop_front();
          signalled[r.queue]--;
          if (rsp_empty !== 1'b0) fail($sformatf("queue %0d answered empty, %0d nodes expected", r.queue, stored[r.queue].size() + 1));
          else if (rsp_payload !== want) fail($sformatf("queue %0d answered %h, expected %h", r.queue, rsp_payload, want));
        end
      end
    end else if (rsp_valid !== 1'b0) begin
      fail("response with no request three cycles before");
    end

    // Lookup reports three cycles after the multicast, and credits
    if (lookups.size() > 0 && lookups[0].cycle + 3 == cycle) begin
      lookup_t l = lookups.pop_front();
      if (cnt_count !== 5'(l.count)) fail($sformatf("lookup reported %0d replicas, expected %0d", cnt_count, l.count));
      if (l.count == 0) credits++;
    end else if (cnt_count !== 5'd0) begin
      fail($sformatf("cnt_count %0d with no lookup three cycles before", cnt_count));
    end

    if (mc_credit === 1'b1) credits++;
    if (cfg_done === 1'b1) cfg_dones++;
    if (spare_out !== 12'h0) fail($sformatf("spare_out %h in the base slice", spare_out));
  endfunction

  always @(negedge clk) begin
    cycle++;
    check_outputs();
    if (cycle > cycle_limit) begin
      fail($sformatf("cycle limit %0d reached", cycle_limit));
      finish_test();
    end
    -> cycle_done;
  end

  // The inputs change at the falling edge, so the enables are read a
  // quarter cycle later, before the rising edge latches them.
  always @(negedge clk) begin
    #0.5;
    if (watch_gates && rst_n) begin
      string open;
      open = open_gates();
      gate_checks++;
      if (open != "" && gate_reports < 10) begin
        gate_reports++;
        fail($sformatf("clock gates open in an idle slice:%s", open));
      end
    end
  end

  // =====================================================================
  // Drivers
  // =====================================================================

  task automatic step(int cycles = 1);
    repeat (cycles) @(cycle_done);
  endtask

  task automatic reset_slice();
    int start;
    step(1);
    rst_n = 1'b0;
    step(4);
    rst_n = 1'b1;
    clear_model();
    start = cycle;
    while (cfg_ready !== 1'b1) begin
      step(1);
      if (cycle - start > 400) begin
        fail("cfg_ready never rose after reset");
        finish_test();
      end
    end
  endtask

  // One configuration request. The fields turn to junk after the request
  // cycle, as the slice must hold its own copy until cfg_done.
  task automatic cfg_access(input bit write, input logic [11:0] addr, input logic [31:0] data,
                            input logic [3:0] strobes, output logic [31:0] rdata);
    int start;
    cfg_valid = 1'b1;
    cfg_write = write;
    cfg_addr  = addr;
    cfg_wdata = data;
    cfg_wstrb = strobes;
    step(1);
    start     = cycle;
    cfg_valid = 1'b0;
    cfg_write = ~write;
    cfg_addr  = 12'(random_word());
    cfg_wdata = random_word();
    cfg_wstrb = 4'(random_word());
    while (cfg_done !== 1'b1) begin
      step(1);
      if (cycle - start > 500) begin
        fail($sformatf("configuration access to %03h never done", addr));
        finish_test();
      end
    end
    rdata = cfg_rdata;
    accesses++;
  endtask

  task automatic cfg_write_word(logic [11:0] addr, logic [31:0] data, logic [3:0] strobes = 4'hF);
    logic [31:0] unused;
    cfg_access(1'b1, addr, data, strobes, unused);
    if (addr[11] == 1'b0) begin
      if (strobes[0]) heads[addr[10:0]][7:0]  = data[7:0];
      if (strobes[1]) heads[addr[10:0]][15:8] = data[15:8];
    end else if (addr[11:10] == 2'b10) begin
      for (int b = 0; b < 4; b++) if (strobes[b]) records[4 * addr[9:0] + b] = data[8 * b +: 8];
    end
    if (unused !== 32'h0) fail($sformatf("write to %03h returned data %h", addr, unused));
  endtask

  function automatic logic [31:0] model_read(logic [11:0] addr);
    if (addr[11] == 1'b0) return {16'h0, heads[addr[10:0]]};
    if (addr[11:10] == 2'b10) begin
      return {records[4 * addr[9:0] + 3], records[4 * addr[9:0] + 2],
              records[4 * addr[9:0] + 1], records[4 * addr[9:0]]};
    end
    case (addr)
      FREE_NODES: return FREE_AFTER - held_nodes();
      default:    return 32'h0;
    endcase
  endfunction

  task automatic cfg_check(logic [11:0] addr);
    logic [31:0] value;
    cfg_access(1'b0, addr, random_word(), 4'(random_word()), value);
    if (value !== model_read(addr)) fail($sformatf("read of %03h returned %h, expected %h", addr, value, model_read(addr)));
  endtask

  // the records of a list from record 2 x start on, then its head
  task automatic program_group(int group, int start, logic [7:0] list [$]);
    for (int i = 0; i < list.size(); i++) begin
      int r = 2 * start + i;
      cfg_write_word(12'h800 + 12'(r / 4), 32'(list[i]) << (8 * (r % 4)), 4'b0001 << (r % 4));
    end
    cfg_write_word(12'(group), {16'h0, 5'(list.size()), 11'(start)}, 4'b0011);
  endtask

  // Inputs for the next rising edge. Idle inputs carry junk.
  task automatic drive(bit uc, int uq, bit mc, int group, int mclass, bit deq, int dq);
    logic [46:0] payload = {random_word(), 15'(random_word())};
    uc_valid   = uc;
    uc_queue   = 5'(uq);
    uc_payload = payload;
    if (uc) begin
      stored[uq].push_back({7'd0, payload});
      events_due[uq]++;
      unicasts++;
    end
    mc_valid   = mc;
    mc_group   = mc ? 11'(group) : 11'(random_word());
    mc_class   = mc ? 3'(mclass) : 3'(random_word());
    mc_payload = {random_word(), 15'(random_word())};
    if (mc) begin
      lookup_t l;
      l.cycle = cycle;
      l.count = heads[group][15:11];
      lookups.push_back(l);
      credits--;
      multicasts++;
    end
    deq_valid  = deq;
    deq_queue  = deq ? 5'(dq) : 5'(random_word());
    deq_tag    = 6'(next_deq_tag);
    if (deq) begin
      request_t r;
      r.cycle = cycle;
      r.queue = dq;
      r.tag   = 6'(next_deq_tag);
      r.empty = stored[dq].size() == requested[dq];
      requests.push_back(r);
      requested[dq]++;
      next_deq_tag = (next_deq_tag + 1) % 64;
    end
    step(1);
  endtask

  task automatic idle_inputs(int cycles);
    repeat (cycles) drive(1'b0, 0, 1'b0, 0, 0, 1'b0, 0);
  endtask

  // the replicas of an accepted multicast, in record order
  function automatic void expect_replicas(int group, int mclass, logic [46:0] payload);
    int count = heads[group][15:11];
    int first = 2 * heads[group][10:0];
    for (int i = 0; i < count; i++) begin
      logic [7:0] rec = records[first + i];
      int q = {rec[7:6], 3'(mclass)};
      stored[q].push_back({1'b1, rec[5:0], payload});
      events_due[q]++;
    end
  endfunction

  // A queue is dequeued only once its appends have been signalled
  function automatic int ready_queue(int from, int to);
    int choices [$];
    for (int q = from; q <= to; q++) if (signalled[q] - requested[q] > 0) choices.push_back(q);
    if (choices.size() == 0) return -1;
    return choices[random_below(choices.size())];
  endfunction

  function automatic int empty_queue();
    int q = random_below(32);
    if (stored[q].size() == 0 && events_due[q] == 0 && requested[q] == 0) return q;
    return -1;
  endfunction

  task automatic drain(int limit = 3000);
    int start = cycle;
    while (held_nodes() > 0 || requests.size() > 0 || events_left() > 0) begin
      int q = ready_queue(0, 31);
      drive(1'b0, 0, 1'b0, 0, 0, q >= 0, q);
      if (cycle - start > limit) begin
        fail($sformatf("drain stuck with %0d nodes held", held_nodes()));
        finish_test();
      end
    end
  endtask

  // Inputs held idle until every expected append and response is in,
  // time for the pipelines to settle, then every gate must stay closed.
  task automatic idle_window(string label, int settle = 24, int cycles = 40);
    int errors_before = error_count;
    int start = cycle;
    while (events_left() > 0 || requests.size() > 0 || lookups.size() > 0) begin
      idle_inputs(1);
      if (cycle - start > 1000) begin
        fail($sformatf("idle window %s: appends still missing", label));
        finish_test();
      end
    end
    idle_inputs(settle);
    watch_gates = 1'b1;
    idle_inputs(cycles);
    watch_gates = 1'b0;
    if (error_count != errors_before) $display("idle window %s: gates open", label);
  endtask

  task automatic expect_equal(string what, int got, int want);
    if (got != want) fail($sformatf("%s: %0d, expected %0d", what, got, want));
  endtask

  // =====================================================================
  // Tests
  // =====================================================================

  task automatic program_lists();
    logic [7:0] list [$];
    for (int i = 0; i < 6; i++) list.push_back({2'(2 + i % 2), 6'(10 + i)});
    program_group(37, 100, list);
    list.delete();
    list.push_back({2'd3, 6'd63});
    program_group(1500, 333, list);
    cfg_check(12'd37);
    cfg_check(12'd1500);
  endtask

  // Unicasts on queues 0 to 15, replicas on 16 to 31
  task automatic mixed_traffic(int cycles, int uc_rate, int mc_rate, int deq_rate);
    repeat (cycles) begin
      bit uc  = random_below(100) < uc_rate;
      bit mc  = random_below(100) < mc_rate && credits > 0;
      int dq  = random_below(100) < deq_rate ? ready_queue(0, 31) : -1;
      int uq  = random_below(16);
      int g   = random_below(2) == 0 ? 37 : 1500;
      int cls = random_below(8);
      if (dq < 0 && random_below(100) < 10) dq = empty_queue();
      drive(uc, uq, mc, g, cls, dq >= 0, dq);
      if (mc) expect_replicas(g, cls, mc_payload);
    end
  endtask

  task automatic test_idle_gates();
    logic [31:0] value;
    reset_slice();
    idle_window("after reset");
    program_lists();
    idle_window("after configuration");

    mixed_traffic(300, 50, 20, 60);
    idle_window("with nodes held");
    drain();
    idle_window("after a drain");
    cfg_check(FREE_NODES);

    // Nearly every node in the queues: the pool keeps the last two and
    // the bitmap is empty, so the free list has nothing left to search.
    for (int i = 0; i < FREE_AFTER - 2; i++) drive(1'b1, i % 8, 1'b0, 0, 0, 1'b0, 0);
    idle_window("with two free nodes");
    cfg_check(FREE_NODES);
    cfg_check(MC_DROPS);
    cfg_check(UC_DROPS);
    if (uc_node_low !== 1'b1) fail("uc_node_low low with two free nodes");
    drain(4000);
    idle_window("after the fill");
    cfg_check(FREE_NODES);
    expect_equal("gate checks", gate_checks, 6 * 40);
  endtask

  // With test_mode high and scan_en low every gate is open, and the slice
  // must still work as in the functional mode.
  task automatic test_test_mode();
    test_mode = 1'b1;
    reset_slice();
    program_lists();
    for (int g = 200; g < 208; g++) begin
      cfg_write_word(12'(g), random_word(), 4'(random_word()));
      cfg_check(12'(g));
      cfg_write_word(12'(g), random_word(), 4'b0011);
      cfg_check(12'(g));
    end
    for (int k = 300; k < 308; k++) begin
      cfg_write_word(12'h800 + 12'(k), random_word());
      cfg_write_word(12'h800 + 12'(k), random_word(), 4'(random_word()));
      cfg_check(12'h800 + 12'(k));
    end
    mixed_traffic(300, 50, 20, 60);
    drain();
    cfg_check(FREE_NODES);
    cfg_write_word(12'd37, 32'h0);
    cfg_check(12'd37);
    test_mode = 1'b0;
  endtask

  // A replica write and a multicast of the group that it rewrites, the
  // multicast some cycles after the write request. A lookup that is on
  // the pins no more than two cycles after the request is issued before
  // the write reaches the replica memory, so its walk reads the old
  // record. From three cycles on the write goes first.
  task automatic test_replica_race();
    logic [7:0] list [$];
    int         race_cycles = 0;
    reset_slice();
    list.push_back({2'd2, 6'd5});
    program_group(37, 100, list);
    for (int lead = 0; lead <= 5; lead++) begin
      logic [7:0]  old_record = {2'd2, 6'(lead)};
      logic [7:0]  new_record = {2'd3, 6'(40 + lead)};
      logic [46:0] payload;
      int          start;
      int          dones = cfg_dones;
      cfg_write_word(12'h800 + 12'd50, {24'h0, old_record}, 4'b0001);
      idle_inputs(10);

      // request cycle, then the multicast after lead cycles
      cfg_valid = 1'b1;
      cfg_write = 1'b1;
      cfg_addr  = 12'h800 + 12'd50;
      cfg_wdata = {24'h0, new_record};
      cfg_wstrb = 4'b0001;
      if (lead == 0) begin
        drive(1'b0, 0, 1'b1, 37, 1, 1'b0, 0);
        payload = mc_payload;
        mc_valid = 1'b0;
      end else begin
        step(1);
      end
      cfg_valid = 1'b0;
      cfg_write = 1'b0;
      cfg_addr  = 12'(random_word());
      cfg_wdata = random_word();
      start = cycle;
      for (int i = 1; i <= 5; i++) begin
        if (i == lead) begin
          drive(1'b0, 0, 1'b1, 37, 1, 1'b0, 0);
          payload = mc_payload;
        end else begin
          idle_inputs(1);
        end
      end
      records[4 * 50] = lead <= 2 ? old_record : new_record;
      expect_replicas(37, 1, payload);
      records[4 * 50] = new_record;
      while (cfg_dones == dones) begin
        step(1);
        if (cycle - start > 200) begin
          fail("replica write never done");
          finish_test();
        end
      end
      race_cycles++;
      idle_inputs(20);
      if (events_left() != 0) fail($sformatf("multicast %0d cycles after the replica write: appends missing", lead));
      drain();
      cfg_check(12'h800 + 12'd50);
    end
    expect_equal("races run", race_cycles, 6);
  endtask

  task automatic finish_test();
    $display("FIGURE cycles %0d", cycle);
    $display("FIGURE unicasts %0d", unicasts);
    $display("FIGURE multicasts %0d", multicasts);
    $display("FIGURE responses %0d", responses);
    $display("FIGURE empty_answers %0d", empty_answers);
    $display("FIGURE enqueue_events %0d", events);
    $display("FIGURE configuration_accesses %0d", accesses);
    $display("FIGURE idle_gate_checks %0d", gate_checks);
    if (error_count == 0) begin
      $display("TEST PASS");
      $finish;
    end else begin
      $display("%0d errors", error_count);
      $display("TEST FAIL");
      $fatal(1, "test %s failed", test_name);
    end
  endtask

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = random_state ^ (64'(seed) * 64'h9e37_79b9_7f4a_7c15);
    if (random_state == 0) random_state = 64'h1;
    for (int r = 0; r < 4096; r++) records[r] = 8'h0;
    clear_model();
    $display("test %s, seed %0d", test_name, seed);

    case (test_name)
      "idle_gates":   test_idle_gates();
      "test_mode":    test_test_mode();
      "replica_race": test_replica_race();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase

    drain();
    idle_inputs(10);
    if (events_left() != 0) fail($sformatf("%0d enqueue events never came", events_left()));
    finish_test();
  end

endmodule
