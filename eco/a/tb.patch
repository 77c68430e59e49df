diff --git a/tb/mqm_eco_tests.svh b/tb/mqm_eco_tests.svh
new file mode 100644
index 0000000..751da5c
--- /dev/null
+++ b/tb/mqm_eco_tests.svh
@@ -0,0 +1,501 @@
+// ---------------------------------------------------------------------
+// mqm_eco_tests.svh
+// Test sequences of the functional changes
+// ---------------------------------------------------------------------
+
+  // =====================================================================
+  // Selection
+  // =====================================================================
+
+  // +eco=NAME,NAME runs further tests after the one that +test names,
+  // each from its own reset, within the same run.
+  string eco_names [$];
+
+  function automatic void eco_plan();
+    string list = "";
+    int    from = 0;
+    void'($value$plusargs("eco=%s", list));
+    for (int i = 0; i <= list.len(); i++) begin
+      if (i == list.len() || list.getc(i) == ",") begin
+        if (i > from) eco_names.push_back(list.substr(from, i - 1));
+        from = i + 1;
+      end
+    end
+    if (!$test$plusargs("watchdog=")) watchdog += 40000 * eco_names.size();
+  endfunction
+
+  task automatic run_eco_tests();
+    foreach (eco_names[i]) begin
+      $display("then %s from cycle %0d", eco_names[i], cyc);
+      case (eco_names[i])
+        "prune_groups":      test_prune_groups();
+        "prune_pipes":       test_prune_pipes();
+        "prune_flood":       test_prune_flood();
+        "prune_resets":      test_prune_resets();
+        default: fail($sformatf("unknown test %s", eco_names[i]));
+      endcase
+    end
+  endtask
+
+  // =====================================================================
+  // Start and bookkeeping
+  // =====================================================================
+
+  class eco_group;
+    bit [7:0] recs [SLICES][$];
+  endclass
+
+  eco_group eco_groups [int];
+
+  // generator settings as the bench starts them
+  function automatic void eco_defaults();
+    traffic_stop_now();
+    gen_uc_rate    = 100;
+    gen_mc_rate    = 0;
+    gen_mc_lane    = -1;
+    gen_mc_each    = 0;
+    gen_groups.delete();
+    gen_sources.delete();
+    gen_uc_slices  = 8'hFF;
+    gen_tag_reuse  = 0;
+    hold_inputs    = 1'b0;
+    gen_lane_slice = '{-1, -1, -1, -1};
+    gen_lane_port  = '{0, 0, 0, 0};
+    gen_deq_rate   = 100;
+    gen_deq_empty  = 0;
+    gen_deq_slices = 8'hFF;
+    deq_on_event   = -1;
+    watch_tag      = -1;
+    axi_outstanding = 4;
+    axi_ready_rate  = 100;
+    axi_skew_rate   = 0;
+    for (int s = 0; s < SLICES; s++) model.exact_avail[s] = -1;
+    eco_groups.delete();
+  endfunction
+
+  // Both resets as at power-up. pipe_id changes only while rst_n is low.
+  task automatic eco_start(bit [1:0] pipe);
+    eco_defaults();
+    want_rst_n     = 1'b0;
+    want_axi_rst_n = 1'b0;
+    step(2);
+    want_pipe_id  = pipe;
+    model.pipe_id = pipe;
+    step(6);
+    want_axi_rst_n = 1'b1;
+    step(6);
+    want_rst_n = 1'b1;
+    wait_core_ready();
+    learn_free_nodes();
+  endtask
+
+  function automatic int ingress(int s, int port);
+    return 32 * model.pipe_id + 4 * s + port;
+  endfunction
+
+  function automatic void eco_list(int g, int s, int start, bit [7:0] recs [$]);
+    if (!eco_groups.exists(g)) eco_groups[g] = new();
+    eco_groups[g].recs[s] = recs;
+    program_list(s, g, start, recs);
+  endfunction
+
+  function automatic void eco_same_list(int g, int start, bit [7:0] recs [$]);
+    for (int s = 0; s < SLICES; s++) eco_list(g, s, start, recs);
+  endfunction
+
+  // Expected copies and skips, counted from the programmed lists
+  int     want_copies;
+  int     want_skips;
+  int     tally_copies;
+  int     tally_pruned;
+  longint tally_full;
+  longint tally_releases;
+  int     tally_packets;
+
+  function automatic void tally_start();
+    want_copies    = 0;
+    want_skips     = 0;
+    tally_packets  = 0;
+    tally_copies   = model.stat_copies;
+    tally_pruned   = model.stat_pruned;
+    tally_full     = count_out - model.stat_empty;
+    tally_releases = count_rel;
+  endfunction
+
+  function automatic void tally_add(int g, int src);
+    tally_packets++;
+    if (!eco_groups.exists(g)) return;
+    for (int s = 0; s < SLICES; s++) begin
+      for (int i = 0; i < eco_groups[g].recs[s].size(); i++) begin
+        bit [7:0] r = eco_groups[g].recs[s][i];
+        if (32 * model.pipe_id + 4 * s + r[7:6] == src) want_skips++;
+        else want_copies++;
+      end
+    end
+  endfunction
+
+  // after a drain: copies returned and packets released, against the lists
+  function automatic void tally_check(string label);
+    int     copies   = model.stat_copies - tally_copies;
+    int     pruned   = model.stat_pruned - tally_pruned;
+    longint full     = count_out - model.stat_empty - tally_full;
+    longint releases = count_rel - tally_releases;
+    $display("%s: %0d packets, %0d copies returned, %0d replicas pruned, %0d releases",
+             label, tally_packets, full, pruned, releases);
+    if (pruned != want_skips) fail($sformatf("%s: model pruned %0d replicas, the lists give %0d", label, pruned, want_skips));
+    if (copies != want_copies) fail($sformatf("%s: model expects %0d copies, the lists give %0d", label, copies, want_copies));
+    if (full != want_copies) fail($sformatf("%s: %0d copies returned, the lists give %0d", label, full, want_copies));
+    if (releases != tally_packets) fail($sformatf("%s: %0d releases for %0d packets", label, releases, tally_packets));
+  endfunction
+
+  // one multicast from a given source port on a random lane
+  task automatic send_mc(int g, int src);
+    longint    target = count_in + 1;
+    int        tag    = pick_tag('0);
+    bit [63:0] d      = random_mc(g, tag);
+    d[48:42] = 7'(src);
+    tally_add(g, src);
+    adm_script.push_back(bundle1(rand_below(4), d));
+    wait_admitted(target);
+  endtask
+
+  // A lost decrement leaves a tag pending for good, so the scripted
+  // phases give up long before the drain's own limit.
+  task automatic drain_within(string label, int limit);
+    longint start = cyc;
+    while (adm_have || adm_script.size() > 0) step(1);
+    gen_deq = DEQ_DRAIN;
+    gen_deq_slices = 8'hFF;
+    while (model.total_stored() > 0 || model.total_requests() > 0 || model.pending_count() > 0 ||
+           deq_have || deq_script.size() > 0) begin
+      step(1);
+      if (cyc - start > limit) begin
+        fail($sformatf("%s: drain stuck: %0d nodes, %0d requests, %0d tags pending", label,
+                       model.total_stored(), model.total_requests(), model.pending_count()));
+        finish_bench();
+      end
+    end
+    gen_deq = DEQ_OFF;
+  endtask
+
+  task automatic wait_released(string label, int limit);
+    longint start = cyc;
+    while (model.pending_count() > 0 || adm_have || adm_script.size() > 0) begin
+      step(1);
+      if (cyc - start > limit) begin
+        fail($sformatf("%s: %0d tags still pending after %0d cycles", label, model.pending_count(), limit));
+        finish_bench();
+      end
+    end
+  endtask
+
+  // =====================================================================
+  // Source-port pruning: groups, lone ingress replicas, concurrent skips
+  // =====================================================================
+
+  task automatic test_prune_groups();
+    bit [7:0] recs [$];
+    longint   out_before;
+    longint   enq_before;
+    int       sources [$];
+
+    eco_start(2'b10);
+
+    // the ingress port among others, twice in slice 5
+    for (int s = 0; s < SLICES; s++) begin
+      recs = '{record(0, s), record(1, 8 + s), record(2, 16 + s), record(3, 24 + s), record(s % 4, 32 + s)};
+      eco_list(400, s, 800, recs);
+    end
+
+    // lone replicas to the ingress port
+    recs = '{record(2, 7)};
+    eco_list(401, 6, 820, recs);
+    recs.delete();
+    for (int i = 0; i < 31; i++) recs.push_back(record(3, i));
+    eco_list(402, 1, 840, recs);
+
+    // a walk that ends on a skip
+    recs = '{record(0, 1), record(1, 2)};
+    eco_list(403, 4, 860, recs);
+
+    // runs of skips in every slice
+    recs = '{record(0, 0), record(0, 1), record(0, 2), record(1, 3), record(0, 4),
+             record(0, 5), record(2, 6), record(0, 7), record(3, 8), record(0, 9)};
+    eco_same_list(404, 880, recs);
+
+    // a long walk in slice 0 that ends on a skip, one copy in slice 4
+    recs.delete();
+    for (int i = 0; i < 16; i++) recs.push_back(record(1, i));
+    recs.push_back(record(0, 16));
+    eco_list(405, 0, 900, recs);
+    recs = '{record(2, 40)};
+    eco_list(405, 4, 920, recs);
+    axi_wait_all();
+
+    // one at a time, in an idle block
+    tally_start();
+    send_mc(400, ingress(0, 0));
+    send_mc(400, ingress(3, 2));
+    send_mc(400, ingress(7, 3));
+    send_mc(400, ingress(5, 1));
+
+    // a port of another pipe with the same low five bits, and pipe 3's last
+    send_mc(400, ingress(2, 1) ^ 7'h40);
+    send_mc(400, 127);
+    drain_within("ingress among others", 400);
+    tally_check("ingress among others");
+
+    // released with no dequeue and no append
+    tally_start();
+    out_before = count_out;
+    enq_before = count_enq;
+    send_mc(401, ingress(6, 2));
+    wait_released("lone ingress replica", 200);
+    send_mc(402, ingress(1, 3));
+    wait_released("31 ingress replicas", 600);
+    if (count_out != out_before || count_enq != enq_before) begin
+      fail("a group of ingress replicas alone gave copies or enqueue events");
+    end
+    step(20);
+    tally_check("ingress replicas alone");
+    expect_free_nodes(model.free_base);
+
+    tally_start();
+    send_mc(403, ingress(4, 1));
+    drain_within("walk ends on a skip", 200);
+    tally_check("walk ends on a skip");
+
+    // eight packets from eight slices in two cycles
+    tally_start();
+    for (int pair = 0; pair < 2; pair++) begin
+      adm_bundle_t b = '0;
+      bit [255:0]  taken = '0;
+      longint      target = count_in + 4;
+      b.valid = 4'hF;
+      for (int lane = 0; lane < 4; lane++) begin
+        int tag = pick_tag(taken);
+        bit [63:0] d = random_mc(404, tag);
+        taken[tag] = 1'b1;
+        d[48:42] = 7'(ingress(4 * pair + lane, 0));
+        tally_add(404, ingress(4 * pair + lane, 0));
+        b.desc[64 * lane +: 64] = d;
+      end
+      adm_script.push_back(b);
+      wait_admitted(target);
+    end
+    drain_within("skips in every slice at once", 1000);
+    tally_check("skips in every slice at once");
+
+    // a skip and a copy's response on one count, swept over the cycles
+    // around the skip of the long walk
+    tally_start();
+    for (int delay = 0; delay < 24; delay++) begin
+      longint    target = count_in + 1;
+      bit [63:0] d = random_mc(405, pick_tag('0));
+      int        q;
+      int        seen;
+      longint    start = cyc;
+      d[48:42] = 7'(ingress(0, 0));
+      q = 32 * 4 + 8 * 2 + d[62:60];
+      seen = model.events[q];
+      tally_add(405, ingress(0, 0));
+      adm_script.push_back(bundle1(delay % 4, d));
+      wait_admitted(target);
+      while (model.events[q] == seen) begin
+        step(1);
+        if (cyc - start > 100) begin
+          fail("no enqueue event for the copy in slice 4");
+          finish_bench();
+        end
+      end
+      if (delay > 0) step(delay);
+      deq_script.push_back(deq1(delay % 4, q));
+      wait_scripts();
+      drain_within($sformatf("skip and response, delay %0d", delay), 300);
+    end
+    tally_check("skip and response on one count");
+
+    // mixed traffic with a skip in most packets
+    for (int s = 0; s < SLICES; s++) sources.push_back(ingress(s, 0));
+    sources.push_back(5);
+    gen_groups  = '{404, 400};
+    gen_sources = sources;
+    gen_mc_lane = -1;
+    set_traffic(60, 60, 100);
+    step(200);
+
+    // replica writes wait for the walker and for any report it holds
+    for (int s = 0; s < SLICES; s++) begin
+      bit [17:0] word = slice_base(s) + 18'h2000 + 18'(4 * (900 + s));
+      write_reg(word, rand32());
+      check_reg(word);
+      step(20);
+    end
+    gen_sources.delete();
+    quiesce("pruning");
+  endtask
+
+  // =====================================================================
+  // The same packets on each pipe
+  // =====================================================================
+
+  // Only the pipe named by the upper two bits of the source port prunes,
+  // so a port that matches in its low five bits alone must be kept.
+  task automatic test_prune_pipes();
+    bit [7:0] recs5 [$] = '{record(0, 1), record(1, 2), record(2, 3), record(3, 4), record(1, 5)};
+    bit [7:0] recs2 [$] = '{record(1, 6), record(3, 7)};
+
+    for (int pipe = 0; pipe < 4; pipe++) begin
+      adm_bundle_t b = '0;
+      longint      target;
+
+      eco_start(2'(pipe));
+      eco_list(420, 5, 1100, recs5);
+      eco_list(420, 2, 1110, recs2);
+      axi_wait_all();
+
+      tally_start();
+      for (int half = 0; half < 2; half++) begin
+        b = '0;
+        b.valid = 4'hF;
+        for (int lane = 0; lane < 4; lane++) begin
+          int        upper = 2 * half + lane / 2;
+          int        src   = 32 * upper + (lane % 2 == 0 ? 4 * 5 + 1 : 4 * 2 + 3);
+          bit [63:0] d     = random_mc(420, 100 + 4 * half + lane);
+          d[48:42] = 7'(src);
+          tally_add(420, src);
+          b.desc[64 * lane +: 64] = d;
+        end
+        target = count_in + 4;
+        adm_script.push_back(b);
+        wait_admitted(target);
+      end
+      drain_within($sformatf("pipe %0d", pipe), 300);
+      tally_check($sformatf("pipe %0d", pipe));
+      if (want_skips != 3) fail($sformatf("bench: pipe %0d lists give %0d skips", pipe, want_skips));
+      quiesce($sformatf("pipe %0d", pipe));
+    end
+  endtask
+
+  // =====================================================================
+  // A long run of skips in two slices
+  // =====================================================================
+
+  // Over 1,000 skips in each of slices 2 and 5. A node reserved for a
+  // skip and never returned would leave adm_node_low high and drop the
+  // last multicast's 62 copies.
+  localparam int FLOOD_PACKETS = 34;
+
+  task automatic test_prune_flood();
+    bit [7:0] recs [$];
+    longint   start;
+
+    eco_start(2'b10);
+    for (int i = 0; i < 31; i++) recs.push_back(record(1, i));
+    eco_list(430, 2, 1200, recs);
+    recs.delete();
+    for (int i = 0; i < 31; i++) recs.push_back(record(3, i));
+    eco_list(431, 5, 1220, recs);
+    recs.delete();
+    for (int i = 0; i < 31; i++) recs.push_back(record(0, 32 + i));
+    eco_list(432, 2, 1240, recs);
+    eco_list(432, 5, 1240, recs);
+    axi_wait_all();
+
+    tally_start();
+    start = cyc;
+    for (int k = 0; k < FLOOD_PACKETS; k++) begin
+      adm_bundle_t b = '0;
+      bit [255:0]  taken = '0;
+      longint      target = count_in + 2;
+      int          tags [2];
+      for (int i = 0; i < 2; i++) begin
+        tags[i] = pick_tag(taken);
+        taken[tags[i]] = 1'b1;
+      end
+      b.valid = 4'b0011;
+      b.desc[63:0]   = random_mc(430, tags[0]);
+      b.desc[48:42]  = 7'(ingress(2, 1));
+      b.desc[127:64] = random_mc(431, tags[1]);
+      b.desc[112:106] = 7'(ingress(5, 3));
+      tally_add(430, ingress(2, 1));
+      tally_add(431, ingress(5, 3));
+      adm_script.push_back(b);
+      wait_admitted(target);
+    end
+    wait_released("skip flood", 20000);
+    $display("%0d skips taken in %0d cycles", want_skips, cyc - start);
+    step(20);
+    tally_check("skip flood");
+    if (s_node_low !== 8'h0) fail($sformatf("adm_node_low %b after the skip flood", s_node_low));
+    expect_free_nodes(model.free_base);
+    check_counters();
+    axi_wait_all();
+
+    tally_start();
+    send_mc(432, 5);
+    drain_within("full lists after the flood", 400);
+    tally_check("full lists after the flood");
+    quiesce("skip flood");
+  endtask
+
+  // =====================================================================
+  // Each reset alone with skip reports held
+  // =====================================================================
+
+  task automatic skip_traffic();
+    int sources [$];
+    for (int s = 0; s < SLICES; s++) sources.push_back(ingress(s, 0));
+    gen_groups  = '{404};
+    gen_sources = sources;
+    gen_mc_lane = 0;
+    set_traffic(40, 100, 80);
+  endtask
+
+  task automatic test_prune_resets();
+    bit [7:0] recs [$];
+    axi_item  first_read;
+
+    eco_start(2'b10);
+    recs = '{record(0, 0), record(0, 1), record(0, 2), record(1, 3), record(0, 4),
+             record(0, 5), record(2, 6), record(0, 7), record(3, 8), record(0, 9)};
+    eco_same_list(404, 880, recs);
+    axi_wait_all();
+
+    // core reset, reports held in every slice
+    skip_traffic();
+    step(250);
+    want_rst_n = 1'b0;
+    step(20);
+    traffic_stop_now();
+    gen_sources.delete();
+    offer_through_reset(first_read, 7);
+    step(20);
+    watch_arready_from = cyc;
+    want_rst_n = 1'b1;
+    wait_core_ready();
+    check_first_transfers(first_read);
+    axi_wait_all();
+    quiesce("skips cut by a core reset");
+
+    // skips again, then the AXI reset alone
+    eco_groups.delete();
+    eco_same_list(404, 880, recs);
+    axi_wait_all();
+    skip_traffic();
+    step(250);
+    want_axi_rst_n = 1'b0;
+    step(2);
+    first_read = axi_push(1'b0, 18'h00000, 0, 0, CHECK_VALUE, ID_VALUE);
+    step(20);
+    watch_arready_from = cyc;
+    want_axi_rst_n = 1'b1;
+    axi_wait(first_read);
+    if (first_read.accepted != first_arready(watch_arready_from)) begin
+      fail($sformatf("AXI read waiting through the AXI reset taken in cycle %0d, arready first high in %0d",
+                     first_read.accepted, first_arready(watch_arready_from)));
+    end
+    step(200);
+    gen_sources.delete();
+    quiesce("skips across an AXI reset");
+  endtask
diff --git a/tb/mqm_model.sv b/tb/mqm_model.sv
index 6b0f866..a18c782 100644
--- a/tb/mqm_model.sv
+++ b/tb/mqm_model.sv
@@ -89,6 +89,7 @@ package mqm_model_pkg;
     bit [17:0] ptr;
     decision_t decision [SLICES];
     int        count    [SLICES];
+    int        pruned   [SLICES];
     int        copies_left;
     longint    last_copy;
     bit        released;
@@ -157,6 +158,8 @@ package mqm_model_pkg;
     int          free_base;
     int          unknown_n  [SLICES];
     int          exact_avail [SLICES];
+    int          mc_drops_open [SLICES];
+    int          skip_open_n [SLICES];
 
     // statistics
     int          stat_uc_admitted;
@@ -170,6 +173,7 @@ package mqm_model_pkg;
     int          stat_open_dropped;
     int          stat_two_heads;
     int          stat_new_head;
+    int          stat_pruned;
 
     function new();
       pipe_id   = 2'b00;
@@ -209,6 +213,8 @@ package mqm_model_pkg;
         mc_drops[s]  = 0;
         uc_drops[s]  = 0;
         unknown_n[s] = 0;
+        mc_drops_open[s] = 0;
+        skip_open_n[s]   = 0;
       end
     endfunction
 
@@ -247,9 +253,20 @@ package mqm_model_pkg;
       return free_base - held(s);
     endfunction
 
+    // A pruned replica holds its reserved node until its skip report
+    // is taken, which the ports do not show, so it counts until release.
+    function int skip_open(int s);
+      return skip_open_n[s];
+    endfunction
+
+    // a replica to the packet's own ingress port is not appended
+    function bit is_ingress(int s, bit [1:0] port, bit [6:0] src);
+      return {pipe_id, 3'(s), port} == src;
+    endfunction
+
     // nodes available to a lookup, as bounds
     function int avail_low(int s);
-      return free_base - held(s);
+      return free_base - held(s) - skip_open(s);
     endfunction
 
     function int avail_high(int s);
@@ -454,6 +471,11 @@ package mqm_model_pkg;
                          p.group, r, s));
         end
         rec = records[s][r];
+        if (is_ingress(s, rec[7:6], p.src)) begin
+          p.pruned[s]++;
+          stat_pruned++;
+          continue;
+        end
         c.packet = p;
         c.slice  = s;
         c.index  = i;
@@ -472,6 +494,8 @@ package mqm_model_pkg;
         p.copies_left++;
         stat_copies++;
       end
+      if (exact_avail[s] >= 0) exact_avail[s] += p.pruned[s];
+      skip_open_n[s] += p.pruned[s];
     endfunction
 
     // ------------------------------------------------------------------
@@ -634,6 +658,7 @@ package mqm_model_pkg;
 
     function void resolve_drop(mc_packet p, int s);
       stat_open_dropped++;
+      skip_open_n[s] -= p.pruned[s];
       p.decision[s] = DROP;
       if (mc_drops[s] < 65535) mc_drops[s]++;
       for (int lq = 0; lq < 32; lq++) begin
@@ -661,8 +686,13 @@ package mqm_model_pkg;
         fail($sformatf("release of tag %0d, which is not pending", tag));
         return;
       end
+      // a slice whose replicas were all pruned leaves no copy to decide by
+      for (int s = 0; s < SLICES; s++) begin
+        if (p.decision[s] == UNKNOWN && p.pruned[s] == p.count[s]) mc_drops_open[s]++;
+        else if (p.decision[s] == UNKNOWN) resolve_drop(p, s);
+      end
       for (int s = 0; s < SLICES; s++) begin
-        if (p.decision[s] == UNKNOWN) resolve_drop(p, s);
+        if (p.decision[s] != DROP) skip_open_n[s] -= p.pruned[s];
       end
       if (p.copies_left != 0) begin
         fail($sformatf("tag %0d released with %0d copies still queued", tag, p.copies_left));
@@ -724,6 +754,26 @@ package mqm_model_pkg;
       end
     endfunction
 
+    function bit undecided(int s);
+      foreach (packets[i]) if (packets[i].decision[s] == UNKNOWN) return 1;
+      return 0;
+    endfunction
+
+    // MC_DROPS may be short by the slice's undecided packets
+    function bit read_matches(bit [17:0] addr, bit [31:0] value);
+      bit [31:0] want = read_value(addr);
+      if (addr >= 18'h10000 && addr < 18'h30000 && addr[13:0] == 14'h3004) begin
+        int s = (addr - 18'h10000) >> 14;
+        if (value < want || value > want + mc_drops_open[s]) return 0;
+        if (mc_drops_open[s] > 0 && !undecided(s)) begin
+          mc_drops[s]      = value;
+          mc_drops_open[s] = 0;
+        end
+        return 1;
+      end
+      return value == want;
+    endfunction
+
     function bit read_defined(bit [17:0] addr);
       if (addr >= 18'h10000 && addr < 18'h30000 && addr[13:12] == 2'b10) begin
         int s = (addr - 18'h10000) >> 14;
diff --git a/tb/mqm_tb.sv b/tb/mqm_tb.sv
index a3bc090..38e91ef 100644
--- a/tb/mqm_tb.sv
+++ b/tb/mqm_tb.sv
@@ -552,6 +552,7 @@ module mqm_tb;
   bit          hold_inputs    = 1'b0;
   int          gen_lane_slice [4] = '{-1, -1, -1, -1};
   int          gen_lane_port  [4] = '{0, 0, 0, 0};
+  int          gen_sources [$];
 
   // reuse of a tag in the cycle of its release and the next one
   int          watch_tag      = -1;
@@ -575,6 +576,7 @@ module mqm_tb;
     bit [63:0] d;
     d = make_mc(a[2:0], 11'(group), a[9:3], 8'(tag), b[13:0], {a[27:10]});
     d[19:18] = b[15:14];
+    if (gen_sources.size() > 0) d[48:42] = 7'(gen_sources[rand_below(gen_sources.size())]);
     return d;
   endfunction
 
@@ -1067,7 +1069,9 @@ module mqm_tb;
         bit [31:0] want = model.read_value(it.addr);
         if (!model.read_defined(it.addr)) fail($sformatf("bench: read of unwritten replica word %05h", it.addr));
         if (s_rresp !== RESP_OKAY) fail($sformatf("read of %05h answered %b", it.addr, s_rresp));
-        if (s_rdata !== want) fail($sformatf("read of %05h returned %08h, expected %08h", it.addr, s_rdata, want));
+        if ($isunknown(s_rdata) || !model.read_matches(it.addr, s_rdata)) begin
+          fail($sformatf("read of %05h returned %08h, expected %08h", it.addr, s_rdata, want));
+        end
       end
       CHECK_VALUE: begin
         if (s_rresp !== RESP_OKAY) fail($sformatf("read of %05h answered %b", it.addr, s_rresp));
@@ -1265,8 +1269,8 @@ module mqm_tb;
       return;
     end
     for (int s = 0; s < SLICES; s++) begin
-      int lo = model.free_base - model.held(s);
-      int hi = lo + model.outstanding_deq(s) + model.unappended(s) + model.unknown_n[s];
+      int lo = model.free_base - model.held(s) - model.skip_open(s);
+      int hi = model.free_base - model.held(s) + model.outstanding_deq(s) + model.unappended(s) + model.unknown_n[s];
       int min_lo = lo;
       int max_hi = hi;
       for (int i = LOW_WINDOW - 1; i > 0; i--) begin
@@ -1520,6 +1524,7 @@ module mqm_tb;
       watchdog = 60000 * full_slices + 60000;
     end
     if (test_name == "exhaust" && watchdog == 40000) watchdog = 120000;
+    eco_plan();
     case (test_name)
       "workload":     test_workload();
       "resets":       test_resets();
@@ -1536,11 +1541,14 @@ module mqm_tb;
       "test_mode_unicast": test_mode_unicast();
       "test_mode_axi":     test_mode_axi();
       "test_mode_groups":  test_mode_groups();
+      "none":         ;
       default: fail($sformatf("unknown test %s", test_name));
     endcase
+    run_eco_tests();
     finish_bench();
   endtask
 
   `include "mqm_tests.svh"
+  `include "mqm_eco_tests.svh"
 
 endmodule
diff --git a/tb/runs.txt b/tb/runs.txt
index 3bd5241..61699ae 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -3,14 +3,14 @@
 # Plusargs of each testbench run, one run a line
 # ---------------------------------------------------------------------
 +test=workload
-+test=resets
-+test=groups
++test=resets +eco=prune_resets
++test=groups +eco=prune_groups
 +test=all_groups
 +test=head_write
-+test=replica_move
++test=replica_move +eco=prune_pipes
 +test=exhaust
 +test=lanes
-+test=fields
++test=fields +eco=prune_flood
 +test=registers
 +test=random +seed=1
 +test=random +seed=2
