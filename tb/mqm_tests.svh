// ---------------------------------------------------------------------
// mqm_tests.svh
// Test sequences of the top-level testbench
// ---------------------------------------------------------------------

  // =====================================================================
  // Helpers
  // =====================================================================

  function automatic bit [63:0] uc_for_queue(int q);
    bit [63:0] d = random_uc(q / 32, (q % 32) / 8);
    d[62:60] = 3'(q % 8);
    return d;
  endfunction

  function automatic void traffic_stop_now();
    gen_adm  = 1'b0;
    gen_deq  = DEQ_OFF;
    adm_have = 1'b0;
    deq_have = 1'b0;
    adm_script.delete();
    deq_script.delete();
  endfunction

  // records alone, from record 2 x start on
  function automatic void program_records(int s, int start, bit [7:0] recs [$]);
    int first = 2 * start;
    int i = 0;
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
  endfunction

  function automatic void program_head(int s, int g, int count, int start);
    void'(axi_push(1'b1, slice_base(s) + 18'(4 * g), {16'h0, 5'(count), 11'(start)}, 4'b0011, CHECK_MODEL, 0));
  endfunction

  task automatic wait_admitted(longint target);
    longint start = cyc;
    while (count_in < target) begin
      step(1);
      if (cyc - start > 5000) begin
        fail("scripted descriptors were never admitted");
        finish_bench();
      end
    end
  endtask

  task automatic wait_scripts();
    longint start = cyc;
    while (adm_have || adm_script.size() > 0 || deq_have || deq_script.size() > 0) begin
      step(1);
      if (cyc - start > 5000) begin
        fail("scripted transfers were never taken");
        finish_bench();
      end
    end
  endtask

  // one unicast and a dequeue in the cycle of its enqueue event
  task automatic probe_latencies(output int uc_cycles, output int deq_cycles);
    uc_cycles  = 0;
    deq_cycles = 0;
    for (int i = 0; i < 8; i++) begin
      int q = 32 * i + rand_below(32);
      longint admitted;
      longint seen;
      deq_request r;
      longint target = count_in + 1;
      step(12);
      deq_on_event = q;
      begin
        int lane = rand_below(4);
        adm_script.push_back(bundle1(lane, uc_for_queue(q)));
      end
      wait_admitted(target);
      admitted = last_adm_accept;
      while (last_event[q] < admitted) begin
        step(1);
        if (cyc - admitted > 100) begin
          fail($sformatf("no enqueue event for probe queue %0d", q));
          finish_bench();
        end
      end
      seen = last_event[q];
      step(1);
      deq_on_event = -1;
      if (last_deq_accept != seen) begin
        fail($sformatf("probe dequeue of queue %0d not taken in the event cycle", q));
        continue;
      end
      r = last_request;
      while (!r.answered) begin
        step(1);
        if (cyc - seen > 100) begin
          fail($sformatf("probe dequeue of queue %0d never answered", q));
          finish_bench();
        end
      end
      if (seen - admitted + 1 > uc_cycles) uc_cycles = int'(seen - admitted + 1);
      if (r.answered_at - r.accepted > deq_cycles) deq_cycles = int'(r.answered_at - r.accepted);
    end
  endtask

  function automatic string fixed2(real value);
    return $sformatf("%0.2f", value);
  endfunction

  // =====================================================================
  // Workload: throughput, latency and the power windows
  // =====================================================================

  task automatic test_workload();
    int     uc_cycles;
    int     deq_cycles;
    longint in_start;
    longint out_start;
    longint enq_start;
    longint cycle_start;
    real    time_start;
    real    in_rate;
    real    out_rate;
    real    append_rate;

    start_up();
    program_uniform(100, 100, 8);
    program_uniform(101, 110, 1);
    program_uniform(102, 120, 2);
    axi_wait_all();

    probe_latencies(uc_cycles, deq_cycles);
    $display("FIGURE uc_dequeueable_cycles %0d", uc_cycles);
    $display("FIGURE deq_answer_cycles %0d", deq_cycles);

    // four in, four out, multicast appends in every slice
    gen_groups = '{101};
    gen_mc_lane = -1;
    set_traffic(100, 25, 100);
    step(300);
    in_start    = count_in;
    out_start   = count_out;
    cycle_start = cyc;
    time_start  = $realtime;
    step(1000);
    in_rate  = real'(count_in - in_start) / real'(cyc - cycle_start);
    out_rate = real'(count_out - out_start) / real'(cyc - cycle_start);
    $display("FIGURE in_per_cycle %s", fixed2(in_rate));
    $display("FIGURE out_per_cycle %s", fixed2(out_rate));
    $display("FIGURE load_from_ns %s", fixed2(time_start));
    $display("FIGURE load_to_ns %s", fixed2($realtime));
    if (in_rate < 3.96) fail($sformatf("admission rate %s below 3.96", fixed2(in_rate)));
    if (out_rate < 3.96) fail($sformatf("response rate %s below 3.96", fixed2(out_rate)));

    // One multicast a cycle to groups with eight replicas in every slice.
    // Shorter lists show the walker's start-up cost, which is printed too.
    gen_groups = '{100};
    gen_mc_lane = 0;
    set_traffic(100, 100, 100);
    step(200);
    enq_start   = count_enq;
    cycle_start = cyc;
    step(400);
    append_rate = real'(count_enq - enq_start) / real'(cyc - cycle_start);
    $display("FIGURE appends_per_cycle %s", fixed2(append_rate));
    if (append_rate < 7.92) fail($sformatf("append rate %s below 7.92", fixed2(append_rate)));
    gen_groups = '{102};
    step(100);
    enq_start   = count_enq;
    cycle_start = cyc;
    step(200);
    $display("appends per cycle with two replicas in every slice: %s",
             fixed2(real'(count_enq - enq_start) / real'(cyc - cycle_start)));

    quiesce("workload");

    // idle: clock running, inputs held still
    hold_inputs = 1'b1;
    step(50);
    $display("FIGURE idle_from_ns %s", fixed2($realtime));
    step(400);
    $display("FIGURE idle_to_ns %s", fixed2($realtime));
  endtask

  // =====================================================================
  // Each reset alone in mid-traffic
  // =====================================================================

  // A scripted bundle, dequeues and an AXI read wait through the reset,
  // and must all be taken in the first cycle that their ready is high.
  task automatic offer_through_reset(output axi_item first_read, input int tag);
    adm_bundle_t b = '0;
    deq_bundle_t d = '0;
    b.valid = 4'b1111;
    b.desc[63:0]    = uc_for_queue(5);
    b.desc[127:64]  = random_mc(10, tag);
    b.desc[191:128] = uc_for_queue(200);
    b.desc[255:192] = uc_for_queue(5);
    adm_script.push_back(b);
    d.valid = 4'b1011;
    d.queue[7:0]   = 8'd5;
    d.queue[15:8]  = 8'd77;
    d.queue[31:24] = 8'd200;
    deq_script.push_back(d);
    first_read = axi_push(1'b0, 18'h00004, 0, 0, CHECK_MODEL, 0);
  endtask

  task automatic check_first_transfers(axi_item first_read);
    longint arready_seen;
    if (last_adm_accept != core_ready_rise) begin
      fail($sformatf("admission waiting through reset taken in cycle %0d, adm_ready rose in %0d",
                     last_adm_accept, core_ready_rise));
    end
    if (last_deq_accept != core_ready_rise) begin
      fail($sformatf("dequeue waiting through reset taken in cycle %0d, eg_deq_ready rose in %0d",
                     last_deq_accept, core_ready_rise));
    end
    axi_wait(first_read);
    arready_seen = first_arready(watch_arready_from);
    if (first_read.accepted != arready_seen) begin
      fail($sformatf("AXI read waiting through reset taken in cycle %0d, arready first high in %0d",
                     first_read.accepted, arready_seen));
    end
  endtask

  task automatic test_resets();
    axi_item   slice_read;
    axi_item   head_write;
    axi_item   record_write;
    axi_item   first_read;

    start_up();
    program_uniform(10, 10, 1);
    program_uniform(11, 20, 3);
    axi_wait_all();
    gen_groups = '{10, 11};
    set_traffic(60, 20, 80);
    step(300);

    // core reset with a slice read in flight
    slice_read = axi_push(1'b0, slice_base(2) + 18'h3000, 0, 0, CHECK_SLVERR, 0);
    while (!slice_read.addr_done) step(1);
    want_rst_n = 1'b0;
    step(3);
    want_pipe_id  = 2'b01;
    model.pipe_id = 2'b01;
    step(20);
    traffic_stop_now();
    offer_through_reset(first_read, 7);
    step(20);
    axi_wait(slice_read);
    watch_arready_from = cyc;
    want_rst_n = 1'b1;
    wait_core_ready();
    $display("ready %0d cycles after the core reset", ready_delay);
    check_first_transfers(first_read);

    // heads are cleared and records kept
    for (int s = 0; s < SLICES; s++) begin
      check_reg(slice_base(s) + 18'(4 * 10));
      check_reg(slice_base(s) + 18'(4 * 11));
      check_reg(slice_base(s) + 18'h2000 + 18'(4 * 10));
    end
    axi_wait_all();
    quiesce("after core reset");

    // core reset with a head write in flight
    program_uniform(10, 10, 1);
    program_uniform(11, 20, 3);
    axi_wait_all();
    set_traffic(60, 20, 80);
    step(200);
    head_write = axi_push(1'b1, slice_base(3) + 18'(4 * 12), 32'h0000_0801, 4'b0011, CHECK_SLVERR, 0);
    while (!(head_write.addr_done && head_write.data_done)) step(1);
    want_rst_n = 1'b0;
    step(20);
    traffic_stop_now();
    offer_through_reset(first_read, 8);
    axi_wait(head_write);
    watch_arready_from = cyc;
    want_rst_n = 1'b1;
    wait_core_ready();
    check_first_transfers(first_read);
    check_reg(slice_base(3) + 18'(4 * 12));
    axi_wait_all();
    quiesce("after second core reset");

    // AXI reset while a replica write waits for a busy walker
    program_uniform(10, 10, 1);
    begin
      bit [7:0] recs [$];
      for (int i = 0; i < 31; i++) recs.push_back(record(i % 4, i));
      program_list(1, 13, 600, recs);
    end
    axi_wait_all();
    gen_groups = '{13, 10};
    gen_mc_lane = 0;
    set_traffic(50, 60, 100);
    step(150);
    record_write = axi_push(1'b1, slice_base(1) + 18'h2000 + 18'(4 * 750), 32'hA55A_5AA5, 4'hF, CHECK_NONE, 0);
    while (!(record_write.addr_done && record_write.data_done)) step(1);
    step(6);
    want_axi_rst_n = 1'b0;
    step(2);
    first_read = axi_push(1'b0, 18'h00000, 0, 0, CHECK_VALUE, ID_VALUE);
    step(20);
    watch_arready_from = cyc;
    want_axi_rst_n = 1'b1;
    axi_wait(first_read);
    if (first_read.accepted != first_arready(watch_arready_from)) begin
      fail($sformatf("AXI read waiting through the AXI reset taken in cycle %0d, arready first high in %0d",
                     first_read.accepted, first_arready(watch_arready_from)));
    end
    gen_mc_rate = 0;
    step(400);
    model.write_lost(record_write.addr, record_write.data, record_write.strb);
    check_reg(slice_base(1) + 18'h2000 + 18'(4 * 750));
    write_reg(slice_base(6) + 18'(4 * 14), 32'h0000_1234);
    check_reg(slice_base(6) + 18'(4 * 14));
    axi_wait_all();
    quiesce("after AXI reset");
  endtask

  // =====================================================================
  // Multicast with zero, one and 31 replicas in a slice
  // =====================================================================

  task automatic test_groups();
    int counts [SLICES] = '{0, 1, 31, 2, 0, 5, 31, 1};
    longint target;

    start_up();
    for (int s = 0; s < SLICES; s++) begin
      bit [7:0] mixed [$];
      bit [7:0] full [$];
      bit [7:0] single [$];
      bit [7:0] tail [$];
      for (int i = 0; i < counts[s]; i++) mixed.push_back(record((3 * i + s) % 4, (i + 7 * s) % 64));
      for (int i = 0; i < 31; i++) full.push_back(record((i + s) % 4, (2 * i + s) % 64));
      for (int i = 0; i < 31; i++) tail.push_back(record(3 - (i % 4), 63 - i));
      single.push_back(record(3, 63));
      program_list(s, 1, 10, mixed);
      program_head(s, 2, 0, 700);
      program_list(s, 3, 200, full);
      program_list(s, 4, 2047, single);
      program_list(s, 5, 2030, tail);
    end
    axi_wait_all();
    for (int s = 0; s < SLICES; s++) begin
      for (int g = 1; g <= 5; g++) check_reg(slice_base(s) + 18'(4 * g));
      check_reg(slice_base(s) + 18'h2000 + 18'(4 * 100));
      check_reg(slice_base(s) + 18'h2000 + 18'(4 * 1023));
    end
    axi_wait_all();

    // one multicast at a time
    for (int g = 1; g <= 5; g++) begin
      target = count_in + 1;
      begin
        int lane = rand_below(4);
        adm_script.push_back(bundle1(lane, random_mc(g, 20 + g)));
      end
      wait_admitted(target);
      step(80);
    end
    drain();

    // mixed with unicasts to the same queues
    gen_groups = '{1, 2, 3, 4, 5};
    gen_mc_lane = -1;
    set_traffic(40, 30, 100);
    step(600);
    quiesce("groups");
  endtask

  // =====================================================================
  // All 2,048 groups with one replica in every slice
  // =====================================================================

  function automatic bit [7:0] flood_record(int s, int g);
    return record((g + s) % 4, (5 * g + s) % 64);
  endfunction

  // An AXI write takes about sixteen cycles, so all 2,048 groups in all
  // eight slices take 400,000 cycles. The listed run programs every group
  // in slice 0 and the sampled groups in the others, and +slices=8 does all.
  task automatic test_all_groups();
    longint start;
    int     full_slices = 1;
    int     sample [$];

    void'($value$plusargs("slices=%d", full_slices));
    start_up();
    start = cyc;
    axi_outstanding = 8;
    sample.push_back(0);
    sample.push_back(GROUPS - 1);
    for (int i = 0; i < 10; i++) sample.push_back(rand_below(GROUPS));

    for (int s = 0; s < SLICES; s++) begin
      if (s < full_slices) begin
        for (int k = 0; k < 1024; k++) begin
          bit [31:0] data = {8'hC3, flood_record(s, 2 * k + 1), 8'h3C, flood_record(s, 2 * k)};
          void'(axi_push(1'b1, slice_base(s) + 18'h2000 + 18'(4 * k), data, 4'hF, CHECK_MODEL, 0));
        end
        for (int g = 0; g < GROUPS; g++) program_head(s, g, 1, g);
      end else begin
        foreach (sample[i]) begin
          bit [7:0] recs [$];
          recs.push_back(flood_record(s, sample[i]));
          program_list(s, sample[i], sample[i], recs);
        end
      end
    end
    axi_wait_all();
    $display("groups programmed in %0d cycles", cyc - start);

    for (int s = 0; s < SLICES; s++) begin
      check_reg(slice_base(s) + 18'h0000);
      check_reg(slice_base(s) + 18'h1FFC);
      check_reg(slice_base(s) + 18'h2000);
      check_reg(slice_base(s) + 18'h2FFC);
    end
    check_reg(slice_base(0) + 18'h0004);
    check_reg(slice_base(0) + 18'h1FF8);
    axi_wait_all();

    // the first and last group, then the sample, twice each
    for (int round = 0; round < 2; round++) begin
      foreach (sample[i]) begin
        begin
          int lane = rand_below(4);
          adm_script.push_back(bundle1(lane, random_mc(sample[i], 16 * round + i)));
        end
      end
    end
    gen_deq = DEQ_RANDOM;
    gen_deq_rate = 100;
    wait_scripts();
    quiesce("all groups");
  endtask

  // =====================================================================
  // Head writes during multicast at one a cycle
  // =====================================================================

  task automatic test_head_write();
    int versions = 24;

    start_up();
    for (int g = 16; g < 24; g++) program_uniform(g, 100 + (g - 16), 1);
    for (int g = 24; g < 32; g++) program_uniform(g, 140 + (g - 24), 2);

    // each later head of group 18 points at its own record, with its own copy ID
    for (int s = 0; s < SLICES; s++) begin
      for (int v = 1; v <= versions; v++) begin
        bit [7:0] recs [$];
        recs.push_back(record((s + 18) % 4, 32 + v));
        program_records(s, 300 + v, recs);
      end
    end
    axi_wait_all();

    gen_groups = '{16, 17, 18, 19, 20, 21, 22, 23};
    gen_mc_lane = 0;
    set_traffic(50, 100, 100);
    step(100);

    for (int v = 1; v <= versions; v++) begin
      int s = v % SLICES;
      axi_item it = axi_push(1'b1, slice_base(s) + 18'(4 * 18), {16'h0, 5'd1, 11'(300 + v)}, 4'b0011,
                             CHECK_MODEL, 0);
      if (v % 3 == 0) begin
        void'(axi_push(1'b1, slice_base(s) + 18'(4 * 17), {16'h0, model.head_now[s][17]}, 4'b0011, CHECK_MODEL, 0));
        void'(axi_push(1'b1, slice_base(s) + 18'(4 * 25), {16'h0, 5'd1, 11'(141)}, 4'b0011, CHECK_MODEL, 0));
        check_reg(slice_base(s) + 18'(4 * 16));
      end
      if (v % 4 == 0) begin
        void'(axi_push(1'b1, slice_base(s) + 18'(4 * 19), {16'h0, model.head_now[s][19]}, 4'b0001, CHECK_MODEL, 0));
      end
      axi_wait(it);
      axi_wait_all();
      step(24);
    end

    gen_groups = '{24, 25, 26, 27, 28, 29, 30, 31};
    step(200);
    quiesce("head writes");
  endtask

  // =====================================================================
  // A replica list moved while walks are queued
  // =====================================================================

  task automatic test_replica_move();
    start_up();
    for (int s = 0; s < SLICES; s++) begin
      bit [7:0] recs [$];
      recs.push_back(record(0, 4 * s));
      recs.push_back(record(1, 4 * s + 1));
      recs.push_back(record(0, 4 * s + 2));
      recs.push_back(record(1, 4 * s + 3));
      program_list(s, 5, 300, recs);
    end
    axi_wait_all();

    gen_groups = '{5};
    gen_mc_lane = 0;
    set_traffic(30, 100, 100);
    step(100);

    // copy the list, move the head, then reuse the old records for group 7
    for (int s = 0; s < SLICES; s++) begin
      bit [7:0] recs [$];
      recs.push_back(record(0, 4 * s));
      recs.push_back(record(1, 4 * s + 1));
      recs.push_back(record(0, 4 * s + 2));
      recs.push_back(record(1, 4 * s + 3));
      program_records(s, 400, recs);
    end
    axi_wait_all();
    for (int s = 0; s < SLICES; s++) program_head(s, 5, 4, 400);
    axi_wait_all();
    for (int s = 0; s < SLICES; s++) begin
      bit [7:0] recs [$];
      recs.push_back(record(2, 40 + s));
      recs.push_back(record(3, 48 + s));
      recs.push_back(record(2, 56 + s));
      recs.push_back(record(3, 63));
      program_records(s, 300, recs);
    end
    axi_wait_all();
    for (int s = 0; s < SLICES; s++) program_head(s, 7, 4, 300);
    axi_wait_all();

    gen_groups = '{5, 7};
    step(300);
    quiesce("replica move");
  endtask

  // =====================================================================
  // Node exhaustion in one slice
  // =====================================================================

  task automatic dequeue_slice(int s, int count);
    for (int i = 0; i < count; i++) begin
      int q = -1;
      deq_request r;
      for (int lq = 0; lq < 32 && q < 0; lq++) if (model.visible(32 * s + lq) > 0) q = 32 * s + lq;
      if (q < 0) begin
        fail($sformatf("bench: no visible node left in slice %0d", s));
        return;
      end
      deq_script.push_back(deq1(rand_below(4), q));
      wait_scripts();
      r = last_request;
      while (!r.answered) step(1);
      if (model.exact_avail[s] >= 0) model.exact_avail[s]++;
    end
  endtask

  task automatic test_exhaust();
    longint low_seen;
    longint offer_start;
    longint ready_start;
    longint in_start;
    longint cycle_start;
    bit [31:0] free_now;
    int     spare;
    int     lo;
    int     hi;
    longint target;

    start_up();
    begin
      bit [7:0] port12 [$];
      bit [7:0] port13 [$];
      for (int i = 0; i < 31; i++) port12.push_back(record(0, i));
      for (int i = 0; i < 31; i++) port13.push_back(record(1, 32 + i));
      program_list(3, 40, 500, port12);
      program_records(3, 540, port13);
    end
    program_uniform(41, 520, 1);
    axi_wait_all();

    // slice 3 fills through port 12 while the others run at full rate
    gen_lane_slice[3] = 3;
    gen_lane_port[3]  = 0;
    gen_uc_slices     = 8'hF7;
    gen_groups        = '{40, 41};
    gen_mc_lane       = 0;
    set_traffic(100, 30, 100);
    gen_deq_slices    = 8'hF7;
    low_seen = cyc;
    while (s_node_low[3] !== 1'b1) begin
      step(1);
      if (cyc - low_seen > 4000) begin
        fail("slice 3 never reported low on nodes");
        finish_bench();
      end
    end
    $display("slice 3 low on nodes after %0d cycles", cyc - low_seen);
    offer_start = count_adm_offer_cycles;
    ready_start = count_adm_ready_cycles;
    in_start    = count_in;
    cycle_start = cyc;
    step(300);
    $display("while slice 3 is full: %s admitted per cycle, adm_ready in %0d of %0d offering cycles",
             fixed2(real'(count_in - in_start) / real'(cyc - cycle_start)),
             count_adm_ready_cycles - ready_start, count_adm_offer_cycles - offer_start);
    if ((count_adm_ready_cycles - ready_start) * 100 < (count_adm_offer_cycles - offer_start) * 95) begin
      fail("admission stalls while one slice is out of nodes");
    end

    // let the walks finish and the other slices drain
    gen_adm = 1'b0;
    gen_lane_slice[3] = -1;
    while (adm_have) step(1);
    step(100);
    gen_deq = DEQ_OFF;
    while (deq_have || model.total_requests() > 0) step(1);
    step(40);
    read_reg(slice_base(3) + 18'h3000, free_now);
    lo = model.free_base - model.held(3);
    hi = lo + model.unknown_n[3];
    $display("slice 3 free nodes %0d, model bounds %0d to %0d", free_now, lo, hi);
    if (int'(free_now) < lo || int'(free_now) > hi) fail($sformatf("FREE_NODES of slice 3 reads %0d", free_now));
    if (s_node_low[3] !== (free_now < RESERVE)) fail($sformatf("adm_node_low[3] %b with %0d free nodes", s_node_low[3], free_now));

    // bring the free count to 70, then fill exactly to the reserve
    model.exact_avail[3] = int'(free_now);
    if (free_now < 70) dequeue_slice(3, 70 - int'(free_now));
    step(20);
    expect_reg(slice_base(3) + 18'h3000, model.exact_avail[3]);
    axi_wait_all();
    spare = model.exact_avail[3] - RESERVE;
    if (spare < 1 || spare > 31) begin
      fail($sformatf("bench: %0d spare nodes in slice 3", spare));
      finish_bench();
    end
    program_head(3, 42, spare, 540);
    axi_wait_all();
    target = count_in + 1;
    adm_script.push_back(bundle1(1, random_mc(42, pick_tag('0))));
    wait_admitted(target);
    step(60);
    expect_reg(slice_base(3) + 18'h3000, RESERVE);
    axi_wait_all();
    if (s_node_low[3] !== 1'b0) fail("adm_node_low[3] high with exactly 64 free nodes");

    // one more replica does not fit above the reserve, then it does
    target = count_in + 1;
    adm_script.push_back(bundle1(2, random_mc(41, pick_tag('0))));
    wait_admitted(target);
    step(40);
    check_reg(slice_base(3) + 18'h3004);
    expect_reg(slice_base(3) + 18'h3000, RESERVE);
    axi_wait_all();
    dequeue_slice(3, 1);
    step(20);
    target = count_in + 1;
    adm_script.push_back(bundle1(0, random_mc(41, pick_tag('0))));
    wait_admitted(target);
    step(40);
    expect_reg(slice_base(3) + 18'h3000, RESERVE);
    check_reg(slice_base(3) + 18'h3004);
    axi_wait_all();

    // unicasts sent against adm_node_low: those beyond the free nodes are dropped
    for (int i = 0; i < RESERVE + 3; i++) begin
      adm_bundle_t b = bundle1(i % 4, uc_for_queue(96 + i % 8));
      b.force_low = 1'b1;
      b.drop[i % 4] = i >= RESERVE;
      adm_script.push_back(b);
    end
    wait_scripts();
    step(40);
    expect_reg(slice_base(3) + 18'h3000, 0);
    expect_reg(slice_base(3) + 18'h3008, 3);
    axi_wait_all();
    if (s_node_low[3] !== 1'b1) fail("adm_node_low[3] low with no free node");

    fill_other_slices();
    saturate_counters();
    recover_slices(40);
    for (int slice = 0; slice < SLICES; slice++) model.exact_avail[slice] = -1;
    quiesce("exhaust");
  endtask

  // ---------------------------------------------------------------------
  // Every slice out of nodes, drop counters past 16 bits, recovery
  // ---------------------------------------------------------------------

  localparam int COUNT_LIMIT = 65535;

  // Unicasts from a list of slices, four lanes a cycle, against
  // adm_node_low where needed. None of them may be dropped.
  task automatic send_unicasts(int slices [$]);
    int lane = 0;
    adm_bundle_t b = '0;
    b.force_low = 1'b1;
    foreach (slices[i]) begin
      b.valid[lane] = 1'b1;
      b.desc[64 * lane +: 64] = uc_for_queue(32 * slices[i] + i % 32);
      lane++;
      if (lane == 4 || i == slices.size() - 1) begin
        adm_script.push_back(b);
        b = '0;
        b.force_low = 1'b1;
        lane = 0;
      end
    end
    wait_scripts();
  endtask

  task automatic expect_free_nodes(int count);
    for (int slice = 0; slice < SLICES; slice++) expect_reg(slice_base(slice) + 18'h3000, count);
    axi_wait_all();
  endtask

  // Slice 3 is already full. The others get exactly as many unicasts as
  // they have free nodes, interleaved so each cycle reaches four slices.
  task automatic fill_other_slices();
    int left [SLICES];
    int slices [$];
    bit more = 1'b1;

    for (int slice = 0; slice < SLICES; slice++) begin
      left[slice] = slice == 3 ? 0 : model.free_nodes(slice);
      check_reg(slice_base(slice) + 18'h3000);
    end
    axi_wait_all();
    while (more) begin
      more = 1'b0;
      for (int slice = 0; slice < SLICES; slice++) begin
        if (left[slice] > 0) begin
          slices.push_back(slice);
          left[slice]--;
          more = 1'b1;
        end
      end
    end
    send_unicasts(slices);
    step(40);
    expect_free_nodes(0);
    for (int slice = 0; slice < SLICES; slice++) model.exact_avail[slice] = 0;
  endtask

  task automatic check_drop_counters(string label);
    step(60);
    for (int slice = 0; slice < SLICES; slice++) begin
      expect_reg(slice_base(slice) + 18'h3000, 0);
      check_reg(slice_base(slice) + 18'h3004);
      check_reg(slice_base(slice) + 18'h3008);
    end
    check_reg(18'h00008);
    axi_wait_all();
    $display("%s: slice 3 MC_DROPS %0d, UC_DROPS %0d, slice 0 MC_DROPS %0d, UC_DROPS %0d, TAG_ERRORS %0d",
             label, model.mc_drops[3], model.uc_drops[3], model.mc_drops[0], model.uc_drops[0], model.tag_errors);
  endtask

  // With no free node anywhere, a multicast to group 41 (one replica in
  // every slice) is dropped in all eight and released with no copy. Each
  // cycle carries one such multicast, a second with its tag, a unicast to
  // slice 3 and a unicast to one of the other slices in turn, and every
  // unicast is dropped. This takes about 66,000 cycles.
  task automatic saturate_counters();
    int others [7] = '{0, 1, 2, 4, 5, 6, 7};
    int least_mc = COUNT_LIMIT;
    int most_mc  = 0;
    int pause_at;
    int total;
    int sent = 0;

    for (int slice = 0; slice < SLICES; slice++) begin
      if (model.mc_drops[slice] < least_mc) least_mc = model.mc_drops[slice];
      if (model.mc_drops[slice] > most_mc) most_mc = model.mc_drops[slice];
    end
    pause_at = COUNT_LIMIT - most_mc;
    if (COUNT_LIMIT - model.uc_drops[3] < pause_at) pause_at = COUNT_LIMIT - model.uc_drops[3];
    if (COUNT_LIMIT - model.tag_errors < pause_at) pause_at = COUNT_LIMIT - model.tag_errors;
    pause_at -= 4;
    total = COUNT_LIMIT - least_mc;
    if (COUNT_LIMIT - model.uc_drops[3] > total) total = COUNT_LIMIT - model.uc_drops[3];
    if (COUNT_LIMIT - model.tag_errors > total) total = COUNT_LIMIT - model.tag_errors;
    total += 20;

    while (sent < total) begin
      int tag;
      adm_bundle_t b = '0;

      if (sent == pause_at) begin
        wait_scripts();
        check_drop_counters("below the limit");
        pause_at = -1;
      end
      if (adm_have || adm_script.size() > 0) begin
        step(1);
        continue;
      end
      tag = pick_tag('0);
      if (tag < 0) begin
        step(1);
        continue;
      end

      b.valid     = 4'hF;
      b.force_low = 1'b1;
      b.drop      = 4'b1010;
      b.desc[63:0]    = random_mc(41, tag);
      b.desc[127:64]  = uc_for_queue(96 + sent % 32);
      b.desc[191:128] = random_mc(41, tag);
      b.desc[255:192] = uc_for_queue(32 * others[sent % 7] + sent % 32);
      adm_script.push_back(b);
      sent++;
      step(1);
    end
    wait_scripts();
    check_drop_counters("past the limit");
    for (int slice = 0; slice < SLICES; slice++) begin
      if (model.mc_drops[slice] != COUNT_LIMIT) fail($sformatf("bench: MC_DROPS of slice %0d short of its limit", slice));
    end
    if (model.uc_drops[3] != COUNT_LIMIT || model.tag_errors != COUNT_LIMIT) begin
      fail("bench: UC_DROPS or TAG_ERRORS short of its limit");
    end
  endtask

  // Dequeue some nodes in every slice, then fill exactly the room they
  // leave, so the slices allocate again after running dry.
  task automatic recover_slices(int count);
    int slices [$];
    longint start = cyc;

    for (int k = 0; k < count; k++) begin
      for (int half = 0; half < 2; half++) begin
        deq_bundle_t d = '0;
        for (int lane = 0; lane < 4; lane++) begin
          int slice = 4 * half + lane;
          int q = -1;
          for (int lq = 0; lq < 32 && q < 0; lq++) begin
            if (model.visible(32 * slice + lq) > 0) q = 32 * slice + lq;
          end
          if (q < 0) begin
            fail($sformatf("bench: no visible node left in slice %0d", slice));
            return;
          end
          d.valid[lane] = 1'b1;
          d.queue[8 * lane +: 8] = 8'(q);
        end
        deq_script.push_back(d);
        wait_scripts();
      end
    end
    while (model.total_requests() > 0) begin
      step(1);
      if (cyc - start > 5000) begin
        fail("dequeues of full slices never answered");
        finish_bench();
      end
    end
    step(20);
    expect_free_nodes(count);

    for (int k = 0; k < count; k++) begin
      for (int slice = 0; slice < SLICES; slice++) slices.push_back(slice);
    end
    send_unicasts(slices);
    step(40);
    expect_free_nodes(0);
  endtask

  // =====================================================================
  // Lanes: two to one slice, two to one queue, bursts, empty queues
  // =====================================================================

  // The internal offset between the append and the dequeue paths is not
  // specified, so every queue gets a unicast and a dequeue in each of
  // twelve cycles after a fill of six. Some of those cycles then meet in
  // the slice whatever the offset, and the queue never runs dry there.
  localparam int OVERLAP_FILL   = 6;
  localparam int OVERLAP_CYCLES = 12;

  task automatic append_dequeue_overlap();
    for (int round = 0; round < QUEUES / 4; round++) begin
      int queues [4];
      adm_bundle_t b = '0;
      deq_bundle_t d = '0;
      deq_bundle_t idle = '0;

      for (int lane = 0; lane < 4; lane++) begin
        int s = 4 * (round / 32) + (lane + round) % 4;
        queues[lane] = 32 * s + round % 32;
      end
      b.valid = 4'hF;
      d.valid = 4'hF;
      for (int lane = 0; lane < 4; lane++) begin
        d.queue[8 * lane +: 8] = 8'(queues[lane]);
      end

      for (int k = 0; k < OVERLAP_FILL + OVERLAP_CYCLES; k++) begin
        for (int lane = 0; lane < 4; lane++) b.desc[64 * lane +: 64] = uc_for_queue(queues[lane]);
        adm_script.push_back(b);
        deq_script.push_back(k < OVERLAP_FILL ? idle : d);
      end
      wait_scripts();
    end
    drain();
    if (model.total_requests() != 0) fail("responses lost in the append and dequeue overlap");

    // every queue, now drained, must answer empty
    for (int round = 0; round < QUEUES / 4; round++) begin
      deq_bundle_t d = '0;
      d.valid = 4'hF;
      for (int lane = 0; lane < 4; lane++) d.queue[8 * lane +: 8] = 8'(4 * round + lane);
      deq_script.push_back(d);
    end
    wait_scripts();
    step(12);
  endtask

  // Each slice fills one queue past 512 nodes, then empties it with a
  // dequeue of an empty neighbour after each of its own. The neighbour must
  // answer empty at every depth of the deep queue.
  localparam int DEEP_NODES = 520;

  task automatic deep_queues();
    int deep [SLICES];
    int neighbour [SLICES];

    // a different port and class in each slice
    for (int s = 0; s < SLICES; s++) begin
      deep[s]      = 32 * s + (21 + 5 * s) % 32;
      neighbour[s] = 32 * s + (22 + 5 * s) % 32;
      if (model.stored(deep[s]) != 0 || model.stored(neighbour[s]) != 0) begin
        fail($sformatf("bench: queues %0d and %0d are not empty", deep[s], neighbour[s]));
      end
    end

    // fill, four slices a cycle
    for (int k = 0; k < DEEP_NODES; k++) begin
      for (int half = 0; half < 2; half++) begin
        adm_bundle_t b = '0;
        b.valid = 4'hF;
        for (int lane = 0; lane < 4; lane++) b.desc[64 * lane +: 64] = uc_for_queue(deep[4 * half + lane]);
        adm_script.push_back(b);
      end
    end
    wait_scripts();
    step(20);

    // empty, in turn with the neighbour
    for (int k = 0; k <= DEEP_NODES; k++) begin
      for (int pick = 0; pick < 2; pick++) begin
        for (int half = 0; half < 2; half++) begin
          deq_bundle_t d = '0;
          d.valid = 4'hF;
          for (int lane = 0; lane < 4; lane++) begin
            d.queue[8 * lane +: 8] = 8'(pick == 0 ? deep[4 * half + lane] : neighbour[4 * half + lane]);
          end
          deq_script.push_back(d);
        end
      end
    end
    wait_scripts();
    step(20);
    if (model.total_requests() != 0) fail("responses lost while deep queues were emptied");
  endtask

  task automatic test_lanes();
    longint out_start;
    longint cycle_start;
    real    rate;

    start_up();
    program_uniform(50, 50, 1);
    axi_wait_all();

    // two lanes to one slice every cycle
    set_traffic(100, 0, 0);
    step(150);
    gen_deq = DEQ_PAIRS;
    gen_deq_rate = 100;
    step(100);
    out_start   = count_out;
    cycle_start = cyc;
    step(400);
    rate = real'(count_out - out_start) / real'(cyc - cycle_start);
    $display("two lanes to one slice every cycle: %s responses per cycle", fixed2(rate));
    if (rate < 3.96) fail($sformatf("two lanes to one slice: %s responses per cycle", fixed2(rate)));
    drain();

    // four unicasts to one queue in a cycle, dequeued four at a time
    for (int k = 0; k < 6; k++) begin
      int q = rand_below(QUEUES);
      adm_bundle_t b = '0;
      deq_bundle_t d = '0;
      b.valid = 4'hF;
      for (int lane = 0; lane < 4; lane++) b.desc[64 * lane +: 64] = uc_for_queue(q);
      adm_script.push_back(b);
      adm_script.push_back(b);
      wait_scripts();
      step(12);
      d.valid = 4'hF;
      d.queue = {4{8'(q)}};
      deq_script.push_back(d);
      deq_script.push_back(d);
      wait_scripts();
      step(12);
    end

    // copies and unicasts in the same queues
    gen_groups = '{50};
    gen_mc_lane = -1;
    set_traffic(100, 50, 100);
    gen_uc_slices = 8'h0F;
    step(200);
    gen_uc_slices = 8'hFF;
    drain();

    // eight requests each to slices 0 to 3, then one a cycle to slices 4 to 7
    for (int k = 0; k < 8; k++) begin
      adm_bundle_t b = '0;
      b.valid = 4'hF;
      for (int lane = 0; lane < 4; lane++) b.desc[64 * lane +: 64] = uc_for_queue(32 * lane + 1);
      adm_script.push_back(b);
      for (int lane = 0; lane < 4; lane++) b.desc[64 * lane +: 64] = uc_for_queue(32 * (lane + 4) + 2);
      adm_script.push_back(b);
    end
    wait_scripts();
    step(20);
    for (int k = 0; k < 8; k++) begin
      deq_bundle_t d = '0;
      d.valid = 4'hF;
      for (int lane = 0; lane < 4; lane++) d.queue[8 * lane +: 8] = 8'(32 * lane + 1);
      deq_script.push_back(d);
    end
    for (int k = 0; k < 32; k++) deq_script.push_back(deq1(k % 4, 32 * (4 + k % 4) + 2));
    wait_scripts();
    step(30);
    if (model.total_requests() != 0) fail("responses lost after a burst to four slices");

    // empty queues, one request at a time
    for (int k = 0; k < 16; k++) begin
      int q = rand_below(QUEUES);
      if (model.stored(q) != 0) continue;
      deq_script.push_back(deq1(rand_below(4), q));
      wait_scripts();
      step(10);
    end

    append_dequeue_overlap();

    // dequeues racing the append of a unicast
    for (int k = 0; k < 4; k++) begin
      int q = rand_below(QUEUES);
      begin
        int lane = rand_below(4);
        adm_script.push_back(bundle1(lane, uc_for_queue(q)));
      end
      for (int i = 0; i < 8; i++) deq_script.push_back(deq1(1 + k % 3, q));
      wait_scripts();
      step(20);
      drain();
    end

    deep_queues();
    quiesce("lanes");
  endtask

  // =====================================================================
  // Extreme field values and fan-out tags
  // =====================================================================

  task automatic test_fields();
    bit [63:0] unicasts [$];
    bit [63:0] multicasts [$];

    start_up();
    for (int s = 0; s < SLICES; s++) begin
      bit [7:0] top [$];
      bit [7:0] first [$];
      top.push_back(record(3, 63));
      top.push_back(record(0, 0));
      first.push_back(record(s % 4, 32 + s));
      program_list(s, GROUPS - 1, 2046, top);
      program_list(s, 0, 0, first);
    end
    axi_wait_all();

    // every unicast field at its limits
    unicasts = '{64'h7FFF_FFFF_FFFF_FFFF, 64'h0000_0000_0000_0000, 64'h5555_5555_5555_5555,
                 64'h2AAA_AAAA_AAAA_AAAA, 64'h0000_0000_0003_FFFF, 64'h0000_0000_000C_0000,
                 64'h0000_0003_FFF0_0000, 64'h0000_03FC_0000_0000, 64'h0001_FC00_0000_0000,
                 64'h003E_0000_0000_0000, 64'h0FC0_0000_0000_0000, 64'h7000_0000_0000_0000,
                 64'h7FC1_FFFF_FFF3_FFFF};
    foreach (unicasts[i]) adm_script.push_back(bundle1(i % 4, unicasts[i]));
    wait_scripts();
    drain();

    // every multicast field at its limits
    multicasts = '{64'hFFFF_FFFF_FFFF_FFFF, 64'h8000_0000_0000_0000, 64'hF001_FC03_FFF3_FFFF,
                   64'hFFFE_0000_0000_0000, 64'h8000_03FC_0000_0000, 64'hD555_5555_5555_5555};
    foreach (multicasts[i]) adm_script.push_back(bundle1(3 - i % 4, multicasts[i]));
    wait_scripts();
    drain();

    // a tag reused before its release is dropped
    adm_script.push_back(bundle1(0, random_mc(0, 9)));
    wait_scripts();
    step(30);
    adm_script.push_back(bundle1(2, random_mc(GROUPS - 1, 9)));
    wait_scripts();

    // of two multicasts with one tag in a cycle, the higher lane is dropped
    begin
      adm_bundle_t b = '0;
      b.valid = 4'b1010;
      b.desc[127:64]  = random_mc(0, 10);
      b.desc[255:192] = random_mc(GROUPS - 1, 10);
      adm_script.push_back(b);
    end
    wait_scripts();

    // four multicasts in a cycle, with every pairing of lanes on one tag
    for (int pair = 0; pair < 7; pair++) begin
      adm_bundle_t b = '0;
      int tags [4];
      for (int lane = 0; lane < 4; lane++) tags[lane] = 40 + 4 * pair + lane;
      case (pair)
        1: tags[1] = tags[0];
        2: tags[2] = tags[0];
        3: tags[3] = tags[0];
        4: tags[2] = tags[1];
        5: tags[3] = tags[1];
        6: tags[3] = tags[2];
        default: ;
      endcase
      b.valid = 4'hF;
      for (int lane = 0; lane < 4; lane++) begin
        b.desc[64 * lane +: 64] = random_mc(lane % 2 == 0 ? 0 : GROUPS - 1, tags[lane]);
      end
      adm_script.push_back(b);
    end
    wait_scripts();
    step(30);
    check_reg(18'h00008);
    check_reg(18'h0000C);
    axi_wait_all();
    drain();

    // a released tag is pending in its release cycle and free in the next
    watch_group = 1;
    watch_tag   = 11;
    adm_script.push_back(bundle1(1, random_mc(1, 11)));
    wait_scripts();
    step(200);
    if (watch_hits != 1) fail("bench: the release of tag 11 was not seen");
    drain();
    watch_group = 0;
    watch_tag   = 12;
    adm_script.push_back(bundle1(3, random_mc(0, 12)));
    wait_scripts();
    step(30);
    drain();
    step(30);
    if (watch_hits != 2) fail("bench: the release of tag 12 was not seen");
    drain();
    quiesce("fields");
  endtask

  // =====================================================================
  // Register map
  // =====================================================================

  task automatic test_registers();
    bit [17:0] unmapped [$];
    bit [17:0] read_only [$];

    start_up();
    expect_reg(18'h00000, ID_VALUE);
    check_reg(18'h00004);
    check_reg(18'h00008);
    check_reg(18'h0000C);
    unmapped = '{18'h00010, 18'h00100, 18'h08000, 18'h0FFFC, 18'h30000, 18'h30004, 18'h38000, 18'h3FFFC};
    for (int s = 0; s < SLICES; s++) begin
      unmapped.push_back(slice_base(s) + 18'h300C);
      unmapped.push_back(slice_base(s) + 18'h3010);
      unmapped.push_back(slice_base(s) + 18'h3014);
      unmapped.push_back(slice_base(s) + 18'h3018);
      unmapped.push_back(slice_base(s) + 18'h3800);
      unmapped.push_back(slice_base(s) + 18'h3FFC);
      check_reg(slice_base(s) + 18'h3000);
      check_reg(slice_base(s) + 18'h3004);
      check_reg(slice_base(s) + 18'h3008);
      check_reg(slice_base(s) + 18'h0000);
      check_reg(slice_base(s) + 18'h1FFC);
    end
    foreach (unmapped[i]) expect_reg(unmapped[i], 32'h0);
    axi_wait_all();

    // writes to unmapped and reserved addresses are ignored with OKAY
    foreach (unmapped[i]) write_reg(unmapped[i], 32'hFFFF_FFFF);
    foreach (unmapped[i]) expect_reg(unmapped[i], 32'h0);
    axi_wait_all();

    // writes to read-only registers change nothing
    read_only = '{18'h00000, 18'h00004, 18'h00008, 18'h0000C};
    for (int s = 0; s < SLICES; s++) begin
      read_only.push_back(slice_base(s) + 18'h3000);
      read_only.push_back(slice_base(s) + 18'h3004);
      read_only.push_back(slice_base(s) + 18'h3008);
    end
    foreach (read_only[i]) void'(axi_push(1'b1, read_only[i], 32'h5A5A_5A5A, 4'hF, CHECK_ANY, 0));
    axi_wait_all();
    foreach (read_only[i]) check_reg(read_only[i]);
    for (int s = 0; s < SLICES; s++) check_reg(slice_base(s) + 18'h0000);
    axi_wait_all();

    // group heads: every bit, byte strobes, neighbours and other slices untouched
    for (int s = 0; s < SLICES; s++) begin
      int g = 5 + 9 * s;
      write_reg(slice_base(s) + 18'(4 * g), 32'hFFFF_FFFF);
      check_reg(slice_base(s) + 18'(4 * g));
      write_reg(slice_base(s) + 18'(4 * g), 32'h1234_5678, 4'b0001);
      check_reg(slice_base(s) + 18'(4 * g));
      write_reg(slice_base(s) + 18'(4 * g), 32'hABCD_EF01, 4'b0010);
      check_reg(slice_base(s) + 18'(4 * g));
      write_reg(slice_base(s) + 18'(4 * g), 32'h0000_0000, 4'b1100);
      write_reg(slice_base(s) + 18'(4 * g), 32'h0000_0000, 4'b0000);
      check_reg(slice_base(s) + 18'(4 * g));
      check_reg(slice_base(s) + 18'(4 * (g + 1)));
      check_reg(slice_base(s) + 18'(4 * (g - 1)));
      check_reg(slice_base((s + 1) % SLICES) + 18'(4 * g));
    end
    axi_wait_all();

    // replica words: byte strobes, first and last word
    for (int s = 0; s < SLICES; s++) begin
      for (int k = 100; k < 108; k++) begin
        void'(axi_push(1'b1, slice_base(s) + 18'h2000 + 18'(4 * k), {8'(s), 8'(k), 16'h0F0F}, 4'hF, CHECK_MODEL, 0));
      end
    end
    axi_wait_all();
    for (int s = 0; s < SLICES; s++) begin
      bit [17:0] word = slice_base(s) + 18'h2000 + 18'(4 * (100 + s));
      write_reg(word, 32'h0000_0000);
      write_reg(word, 32'hA1B2_C3D4, 4'b0001);
      check_reg(word);
      write_reg(word, 32'hA1B2_C3D4, 4'b0100);
      check_reg(word);
      write_reg(word, 32'h5E6F_7081, 4'b1010);
      check_reg(word);
      write_reg(slice_base(s) + 18'h2000, 32'hFFFF_FFFF);
      write_reg(slice_base(s) + 18'h2FFC, 32'h0000_0000);
      check_reg(slice_base(s) + 18'h2000);
      check_reg(slice_base(s) + 18'h2FFC);
    end
    axi_wait_all();
    for (int s = 0; s < SLICES; s++) check_reg(slice_base((s + 3) % SLICES) + 18'h2000 + 18'(4 * (100 + s)));
    axi_wait_all();

    // words 512 apart, written in turn, each read back after the other
    for (int s = 0; s < SLICES; s++) begin
      bit [17:0] low  = slice_base(s) + 18'h2000 + 18'(4 * (200 + s));
      bit [17:0] high = low + 18'(4 * 512);
      write_reg(low, 32'h1357_9BDF);
      write_reg(high, 32'hECA8_6420);
      check_reg(low);
      check_reg(high);
      axi_wait_all();
      write_reg(low, 32'h0F1E_2D3C);
      check_reg(high);
      check_reg(low);
      axi_wait_all();
    end

    // a read and a write in one cycle, then back-pressure on both responses
    void'(axi_push(1'b1, slice_base(2) + 18'(4 * 300), 32'h0000_0ABC, 4'hF, CHECK_MODEL, 0));
    check_reg(slice_base(5) + 18'(4 * 300));
    axi_wait_all();
    axi_ready_rate = 40;
    for (int i = 0; i < 40; i++) begin
      bit [31:0] data = rand32();
      bit [31:0] strb = rand32();
      void'(axi_push(1'b1, slice_base(i % SLICES) + 18'(4 * (400 + i)), data, strb[3:0], CHECK_MODEL, 0));
      if (i % 8 == 0) check_reg(18'h00004);
    end
    axi_wait_all();
    for (int i = 0; i < 40; i++) check_reg(slice_base(i % SLICES) + 18'(4 * (400 + i)));
    axi_wait_all();
    axi_ready_rate = 100;

    // Head writes with test_mode high while the slice serves them. Its
    // gates stay open then, and it must still hold the request it took.
    // The request reaches the slice five cycles after the write handshake,
    // so the window opens one cycle later and ends before the head merge.
    for (int s = 0; s < SLICES; s++) begin
      axi_item it = axi_push(1'b1, slice_base(s) + 18'(4 * (700 + s)), {16'h0, 8'hA5, 8'(s)}, 4'b0011, CHECK_MODEL, 0);
      while (!(it.addr_done && it.data_done)) step(1);
      step(6);
      test_mode_window(2);
      axi_wait(it);
      check_reg(slice_base(s) + 18'(4 * (700 + s)));
      axi_wait_all();
    end

    // PENDING and FREE_NODES with traffic held in the block
    program_uniform(60, 600, 2);
    axi_wait_all();
    for (int i = 0; i < 5; i++) adm_script.push_back(bundle1(i % 4, random_mc(60, 200 + i)));
    for (int i = 0; i < 7; i++) adm_script.push_back(bundle1(i % 4, uc_for_queue(64 + i)));
    wait_scripts();
    step(80);
    check_reg(18'h0000C);
    for (int s = 0; s < SLICES; s++) check_reg(slice_base(s) + 18'h3000);
    axi_wait_all();
    quiesce("registers");
    check_reg(18'h00004);
    axi_wait_all();
  endtask

  // =====================================================================
  // Random mix
  // =====================================================================

  task automatic test_random();
    int groups [$];
    int unused [$];
    int start = 16;

    start_up();
    while (groups.size() < 12) begin
      int g = rand_below(GROUPS);
      bit known = 1'b0;
      foreach (groups[i]) if (groups[i] == g) known = 1'b1;
      if (!known) groups.push_back(g);
    end
    foreach (groups[i]) begin
      int wide = rand_below(SLICES);
      for (int s = 0; s < SLICES; s++) begin
        bit [7:0] recs [$];
        int count = (i == 0 && s == wide) ? 31 : rand_below(7);
        for (int r = 0; r < count; r++) begin
          int port = rand_below(4);
          recs.push_back(record(port, rand_below(64)));
        end
        program_list(s, groups[i], start, recs);
      end
      start += 17;
    end
    for (int i = 0; i < 8; i++) unused.push_back(1000 + i);
    axi_wait_all();
    gen_groups = groups;

    for (int phase = 0; phase < 6; phase++) begin
      int uc_rate  = 20 + rand_below(81);
      int mc_rate  = rand_below(61);
      int deq_rate = 30 + rand_below(71);
      set_traffic(uc_rate, mc_rate, deq_rate);
      gen_deq_empty  = rand_below(11);
      gen_tag_reuse  = rand_below(6);
      gen_mc_each    = phase % 3 == 2 ? rand_below(30) : 0;
      axi_ready_rate = 60 + rand_below(41);
      axi_skew_rate  = rand_below(51);
      for (int k = 0; k < 8; k++) begin
        int s = rand_below(SLICES);
        int g = groups[rand_below(groups.size())];
        case (rand_below(4))
          0: check_reg(slice_base(s) + 18'(4 * g));
          1: write_reg(slice_base(s) + 18'(4 * g), {16'h0, model.head_now[s][g]}, 4'b0011);
          2: begin
            int u = unused[rand_below(unused.size())];
            bit [31:0] data = rand32();
            bit [31:0] strb = rand32();
            write_reg(slice_base(s) + 18'(4 * u), data, strb[3:0]);
            check_reg(slice_base(s) + 18'(4 * u));
          end
          default: check_reg(18'h00004);
        endcase
        step(40);
      end
      if (phase % 2 == 1) quiesce($sformatf("random phase %0d", phase));
    end
    quiesce("random");
  endtask

  // =====================================================================
  // Test mode from power-up
  // =====================================================================

  // test_mode high and scan_en low from the first edge, through the
  // start-up sequence. The AXI master takes every core_clk edge as an
  // axi_clk edge, and the axi_phase checks stay off for the whole run.
  // An access to the idle block that takes 200 cycles has hung.
  task automatic start_up_test_mode(bit learn_nodes);
    test_mode       = 1'b1;
    scan_en         = 1'b0;
    test_mode_until = 64'h7FFF_FFFF_FFFF;
    axi_every_edge  = 1'b1;
    axi_limit       = 200;
    reset_sequence();
    if (learn_nodes) learn_free_nodes();
  endtask

  // drain without register reads, for runs that judge the core alone
  task automatic settle_core(string label);
    drain(4000);
    step(24);
    model.check_drained();
    if (s_adm_ready !== 4'hF || s_deq_ready !== 4'hF) fail($sformatf("%s: ready low in a quiet block", label));
  endtask

  task automatic expect_scoreboard(string label, string what, longint count, longint expected = -1);
    if (count <= 0) fail($sformatf("%s: no %s compared", label, what));
    else if (expected >= 0 && count != expected) fail($sformatf("%s: %0d %s, expected %0d", label, count, what, expected));
  endtask

  // Four requests in one cycle, one a lane, each lane with its own tag.
  // The slice takes one a cycle, so the last is answered three cycles
  // after the first, at most ten cycles after the request.
  task automatic dequeue_four(int queues [4], int first_tag);
    deq_bundle_t d = '0;
    deq_request  asked [4];
    longint      accepted;

    d.valid = 4'hF;
    for (int lane = 0; lane < 4; lane++) begin
      d.queue[8 * lane +: 8] = 8'(queues[lane]);
      next_tag[lane] = (first_tag + 5 * lane) % 16;
    end
    deq_script.push_back(d);
    wait_scripts();
    accepted = last_deq_accept;
    for (int lane = 0; lane < 4; lane++) begin
      foreach (model.requests[queues[lane]][i]) begin
        deq_request r = model.requests[queues[lane]][i];
        if (r.lane == lane && r.accepted == accepted) asked[lane] = r;
      end
      if (asked[lane] == null) begin
        fail($sformatf("bench: request of lane %0d to queue %0d not accepted in one cycle", lane, queues[lane]));
        return;
      end
    end

    step(12);
    for (int lane = 0; lane < 4; lane++) begin
      deq_request r = asked[lane];
      if (!r.answered) begin
        fail($sformatf("request of lane %0d tag %0d to queue %0d not answered", lane, r.tag, r.queue));
      end else if (r.answered_at - r.accepted > 10) begin
        fail($sformatf("request of lane %0d tag %0d to queue %0d answered after %0d cycles", lane, r.tag, r.queue,
                       r.answered_at - r.accepted));
      end
    end
  endtask

  // ---------------------------------------------------------------------
  // Four dequeues to one slice in one cycle
  // ---------------------------------------------------------------------

  task automatic test_mode_dequeue();
    longint out_start;
    int     requests = 0;

    start_up_test_mode(1'b0);
    out_start = count_out;

    // empty queues, four ports and classes of every slice
    for (int s = 0; s < SLICES; s++) begin
      int queues [4];
      for (int lane = 0; lane < 4; lane++) queues[lane] = 32 * s + 8 * lane + (3 + 2 * lane + s) % 8;
      dequeue_four(queues, s);
      requests += 4;
    end
    if (model.stat_empty != requests) fail($sformatf("%0d empty responses for %0d requests to empty queues",
                                                      model.stat_empty, requests));

    // three unicasts in each of four queues, then four rounds of dequeues
    for (int s = 1; s < SLICES; s += 4) begin
      int queues [4];
      for (int lane = 0; lane < 4; lane++) queues[lane] = 32 * s + 8 * (3 - lane) + (1 + 3 * lane) % 8;
      for (int k = 0; k < 3; k++) begin
        for (int lane = 0; lane < 4; lane++) adm_script.push_back(bundle1(lane, uc_for_queue(queues[lane])));
        wait_scripts();
        step(8);
      end
      for (int k = 0; k < 4; k++) begin
        dequeue_four(queues, 7 * k + s);
        requests += 4;
      end
    end

    settle_core("test_mode_dequeue");
    expect_scoreboard("test_mode_dequeue", "responses", count_out - out_start, requests);
    expect_scoreboard("test_mode_dequeue", "responses at t+7", exact_deq_checks);
    expect_scoreboard("test_mode_dequeue", "unicasts returned", model.stat_responses - model.stat_empty, 24);
  endtask

  // ---------------------------------------------------------------------
  // Unicast bursts to one or two queues of a slice
  // ---------------------------------------------------------------------

  // one request a cycle, so that the dequeue route sees no lane conflict
  task automatic dequeue_each(int q, int count);
    for (int k = 0; k < count; k++) deq_script.push_back(deq1(k % 4, q));
    wait_scripts();
    step(12);
    if (model.stored(q) != 0) fail($sformatf("queue %0d still holds %0d nodes after %0d dequeues", q, model.stored(q), count));
  endtask

  task automatic test_mode_unicast();
    longint in_start;
    int     sent = 0;

    start_up_test_mode(1'b0);
    in_start = count_in;

    // Queues away from local queue 0, whose events and nodes would
    // show traffic that no descriptor asked for.
    for (int s = 2; s < SLICES; s += 4) begin
      int one = 32 * s + 8 * 2 + 5;
      int two = 32 * s + 8 * 1 + 6;
      adm_bundle_t b = '0;

      // one alone, whose event is due four cycles after it
      step(UC_QUIET + 8);
      adm_script.push_back(bundle1(3, uc_for_queue(one)));
      wait_scripts();
      step(12);
      sent++;

      // four a cycle to one queue
      b.valid = 4'hF;
      for (int k = 0; k < 5; k++) begin
        for (int lane = 0; lane < 4; lane++) b.desc[64 * lane +: 64] = uc_for_queue(one);
        adm_script.push_back(b);
      end
      wait_scripts();
      step(12);
      sent += 20;

      // two a cycle to each of two queues
      for (int k = 0; k < 5; k++) begin
        for (int lane = 0; lane < 4; lane++) b.desc[64 * lane +: 64] = uc_for_queue(lane < 2 ? one : two);
        adm_script.push_back(b);
      end
      wait_scripts();
      step(12);
      sent += 20;

      // three, two and one a cycle, lanes and queues interleaved
      for (int k = 0; k < 6; k++) begin
        b = '0;
        for (int lane = 0; lane < 4; lane++) begin
          if (lane < 3 - k % 3) begin
            b.valid[(lane + k) % 4] = 1'b1;
            b.desc[64 * ((lane + k) % 4) +: 64] = uc_for_queue((lane + k) % 2 == 0 ? one : two);
            sent++;
          end
        end
        adm_script.push_back(b);
      end
      wait_scripts();
      step(12);

      dequeue_each(one, model.stored(one));
      dequeue_each(two, model.stored(two));
      dequeue_each(32 * s, 2);
    end

    settle_core("test_mode_unicast");
    expect_scoreboard("test_mode_unicast", "unicasts admitted", count_in - in_start, sent);
    expect_scoreboard("test_mode_unicast", "unicasts returned", model.stat_responses - model.stat_empty, sent);
    expect_scoreboard("test_mode_unicast", "events at t+4", exact_uc_checks);
  endtask

  // ---------------------------------------------------------------------
  // Register accesses
  // ---------------------------------------------------------------------

  task automatic test_mode_axi();
    axi_item it;
    longint  reads_start;
    longint  writes_start;
    int      reads  = 0;
    int      writes = 0;

    start_up_test_mode(1'b0);
    reads_start  = axi_reads_done;
    writes_start = axi_writes_done;

    // ID alone, first after start-up
    it = axi_push(1'b0, 18'h00000, 0, 0, CHECK_VALUE, ID_VALUE);
    axi_wait(it);
    reads++;

    // top registers and every slice's counters
    learn_free_nodes();
    check_reg(18'h00004);
    check_reg(18'h00008);
    check_reg(18'h0000C);
    for (int s = 0; s < SLICES; s++) begin
      check_reg(slice_base(s) + 18'h3004);
      check_reg(slice_base(s) + 18'h3008);
    end
    expect_reg(18'h00010, 32'h0);
    expect_reg(slice_base(3) + 18'h3800, 32'h0);
    axi_wait_all();
    reads += SLICES + 3 + 2 * SLICES + 2;

    // heads and replica words, with byte strobes
    for (int s = 0; s < SLICES; s++) begin
      int        g    = 40 + 7 * s;
      bit [17:0] word = slice_base(s) + 18'h2000 + 18'(4 * (300 + s));
      write_reg(slice_base(s) + 18'(4 * g), {16'hFFFF, 5'(s + 1), 11'(600 + s)});
      write_reg(slice_base(s) + 18'(4 * g), 32'h0000_00C3, 4'b0001);
      check_reg(slice_base(s) + 18'(4 * g));
      write_reg(word, {8'(s), 8'hA5, 16'h5A0F});
      write_reg(word, 32'h1122_3344, 4'b0110);
      check_reg(word);
      check_reg(slice_base(s) + 18'(4 * (g + 1)));
      writes += 4;
      reads  += 3;
    end
    axi_wait_all();

    // a read and a write in one cycle, then back-pressure on both responses
    void'(axi_push(1'b1, slice_base(6) + 18'(4 * 900), 32'h0000_0ABC, 4'hF, CHECK_MODEL, 0));
    check_reg(slice_base(1) + 18'(4 * 900));
    axi_wait_all();
    writes++;
    reads++;
    axi_ready_rate = 40;
    for (int i = 0; i < 16; i++) begin
      bit [31:0] data = rand32();
      void'(axi_push(1'b1, slice_base(i % SLICES) + 18'(4 * (910 + i)), data, 4'b0011, CHECK_MODEL, 0));
      writes++;
      if (i % 4 == 0) begin
        check_reg(18'h00004);
        reads++;
      end
    end
    axi_wait_all();
    for (int i = 0; i < 16; i++) check_reg(slice_base(i % SLICES) + 18'(4 * (910 + i)));
    reads += 16;
    axi_wait_all();
    axi_ready_rate = 100;

    expect_scoreboard("test_mode_axi", "reads", axi_reads_done - reads_start, reads);
    expect_scoreboard("test_mode_axi", "writes", axi_writes_done - writes_start, writes);
  endtask

  // ---------------------------------------------------------------------
  // A multicast group programmed and walked
  // ---------------------------------------------------------------------

  // A multicast from a port of pipe 0, which no replica of this pipe
  // names, so that the eco revision prunes no copy and both revisions
  // expect the same count
  function automatic bit [63:0] foreign_mc(int group, int tag);
    bit [63:0] d = random_mc(group, tag);
    d[48:42] = 7'd5;
    return d;
  endfunction

  task automatic test_mode_groups();
    int counts [SLICES] = '{1, 3, 0, 2, 5, 1, 4, 2};
    int sent = 0;

    start_up_test_mode(1'b1);
    for (int s = 0; s < SLICES; s++) begin
      bit [7:0] recs [$];
      for (int i = 0; i < counts[s]; i++) recs.push_back(record((i + s) % 4, (5 * i + 3 * s) % 64));
      program_list(s, 12, 30, recs);
    end
    program_uniform(13, 50, 2);
    axi_wait_all();
    for (int s = 0; s < SLICES; s++) begin
      check_reg(slice_base(s) + 18'(4 * 12));
      check_reg(slice_base(s) + 18'(4 * 13));
      if (counts[s] > 0) check_reg(slice_base(s) + 18'h2000 + 18'(4 * 15));
      check_reg(slice_base(s) + 18'h2000 + 18'(4 * 25));
    end
    axi_wait_all();

    // one multicast at a time to each group
    for (int g = 12; g <= 13; g++) begin
      for (int k = 0; k < 2; k++) begin
        longint target = count_in + 1;
        adm_script.push_back(bundle1((g + k) % 4, foreign_mc(g, 10 * g + k)));
        wait_admitted(target);
        sent++;
        step(60);
      end
    end
    settle_core("test_mode_groups");

    // four a cycle, both groups, then dequeued as the events come
    for (int k = 0; k < 3; k++) begin
      adm_bundle_t b = '0;
      b.valid = 4'hF;
      for (int lane = 0; lane < 4; lane++) b.desc[64 * lane +: 64] = foreign_mc(12 + lane % 2, 100 + 4 * k + lane);
      adm_script.push_back(b);
      sent += 4;
    end
    wait_scripts();
    step(40);
    settle_core("test_mode_groups");

    check_reg(18'h0000C);
    check_reg(18'h00008);
    for (int s = 0; s < SLICES; s++) begin
      check_reg(slice_base(s) + 18'h3000);
      check_reg(slice_base(s) + 18'h3004);
    end
    axi_wait_all();

    expect_scoreboard("test_mode_groups", "multicasts admitted", model.stat_mc_admitted, sent);
    expect_scoreboard("test_mode_groups", "releases", count_rel, sent);
    expect_scoreboard("test_mode_groups", "copies", model.stat_copies, sent / 2 * (18 + 16));
  endtask
