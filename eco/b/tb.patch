diff --git a/tb/mqm_eco_tests.svh b/tb/mqm_eco_tests.svh
index 751da5c..780d25b 100644
--- a/tb/mqm_eco_tests.svh
+++ b/tb/mqm_eco_tests.svh
@@ -32,6 +32,9 @@
         "prune_pipes":       test_prune_pipes();
         "prune_flood":       test_prune_flood();
         "prune_resets":      test_prune_resets();
+        "watermark":         test_watermark();
+        "watermark_traffic": test_watermark_traffic();
+        "watermark_resets":  test_watermark_resets();
         default: fail($sformatf("unknown test %s", eco_names[i]));
       endcase
     end
@@ -499,3 +502,261 @@
     gen_sources.delete();
     quiesce("skips across an AXI reset");
   endtask
+
+  // =====================================================================
+  // Free-node watermark and low-water flag
+  // =====================================================================
+
+  function automatic bit [17:0] watermark_reg(int s);
+    return slice_base(s) + 18'h3010;
+  endfunction
+
+  function automatic bit [17:0] low_water_reg(int s);
+    return slice_base(s) + 18'h3014;
+  endfunction
+
+  function automatic void check_low_water_all();
+    for (int s = 0; s < SLICES; s++) begin
+      check_reg(watermark_reg(s));
+      check_reg(low_water_reg(s));
+    end
+  endfunction
+
+  // counts[s] unicasts into slice s, four lanes a cycle
+  task automatic fill_nodes(int counts [SLICES]);
+    int left [SLICES] = counts;
+    bit more = 1'b1;
+    int lane = 0;
+    adm_bundle_t b = '0;
+    while (more) begin
+      more = 1'b0;
+      for (int s = 0; s < SLICES; s++) begin
+        if (left[s] > 0) begin
+          left[s]--;
+          more = 1'b1;
+          b.valid[lane] = 1'b1;
+          b.desc[64 * lane +: 64] = uc_for_queue(32 * s + (left[s] * 7) % 32);
+          lane++;
+          if (lane == 4) begin
+            adm_script.push_back(b);
+            b = '0;
+            lane = 0;
+          end
+        end
+      end
+    end
+    if (lane > 0) adm_script.push_back(b);
+    wait_scripts();
+    step(30);
+  endtask
+
+  // one dequeue a slice, four slices a cycle
+  task automatic take_nodes(int count);
+    for (int k = 0; k < count; k++) begin
+      for (int half = 0; half < 2; half++) begin
+        deq_bundle_t d = '0;
+        for (int lane = 0; lane < 4; lane++) begin
+          int s = 4 * half + lane;
+          int q = -1;
+          for (int lq = 0; lq < 32 && q < 0; lq++) if (model.visible(32 * s + lq) > 0) q = 32 * s + lq;
+          if (q >= 0) begin
+            d.valid[lane] = 1'b1;
+            d.queue[8 * lane +: 8] = 8'(q);
+          end
+        end
+        deq_script.push_back(d);
+        wait_scripts();
+      end
+    end
+    while (model.total_requests() > 0) step(1);
+    step(30);
+  endtask
+
+  task automatic clear_low_water_all();
+    for (int s = 0; s < SLICES; s++) write_reg(low_water_reg(s), 32'h0000_0001, 4'b0001);
+  endtask
+
+  task automatic test_watermark();
+    int free_now;
+    int threshold [SLICES];
+    int counts    [SLICES];
+
+    eco_start(2'b10);
+
+    // zero after reset
+    for (int s = 0; s < SLICES; s++) begin
+      expect_reg(watermark_reg(s), 32'h0);
+      expect_reg(low_water_reg(s), 32'h0);
+    end
+    axi_wait_all();
+
+    // bits 9:0 and byte strobes; the flag holds against writes of zero
+    for (int s = 0; s < SLICES; s++) begin
+      bit [17:0] wm = watermark_reg(s);
+      bit [17:0] lw = low_water_reg(s);
+      write_reg(wm, 32'hFFFF_FFFF);
+      check_reg(wm);
+      check_reg(lw);
+      write_reg(wm, 32'h0000_0000, 4'b0001);
+      check_reg(wm);
+      write_reg(wm, 32'hFFFF_FC00, 4'b1100);
+      check_reg(wm);
+      write_reg(wm, 32'h0000_0155, 4'b0010);
+      check_reg(wm);
+      write_reg(wm, {22'h3F_FFFF, 10'(3 * s + 5)});
+      check_reg(wm);
+      write_reg(lw, 32'hFFFF_FFFE);
+      check_reg(lw);
+      write_reg(lw, 32'h0000_0001, 4'b1110);
+      check_reg(lw);
+      write_reg(lw, 32'hFFFF_FFFF, 4'b0001);
+      check_reg(lw);
+      axi_wait_all();
+    end
+    for (int s = 0; s < SLICES; s++) begin
+      expect_reg(watermark_reg(s), 3 * s + 5);
+      expect_reg(low_water_reg(s), 0);
+    end
+    axi_wait_all();
+
+    // A different threshold in each slice. The slices stop one node
+    // above it, then reach it, then recover by three nodes.
+    free_now = model.free_base;
+    for (int s = 0; s < SLICES; s++) begin
+      counts[s]    = 2 + 3 * s;
+      threshold[s] = free_now - counts[s] - 1;
+      write_reg(watermark_reg(s), threshold[s]);
+    end
+    clear_low_water_all();
+    fill_nodes(counts);
+    for (int s = 0; s < SLICES; s++) begin
+      expect_reg(slice_base(s) + 18'h3000, threshold[s] + 1);
+      expect_reg(low_water_reg(s), 0);
+    end
+    axi_wait_all();
+    for (int s = 0; s < SLICES; s++) counts[s] = 1;
+    fill_nodes(counts);
+    for (int s = 0; s < SLICES; s++) begin
+      expect_reg(slice_base(s) + 18'h3000, threshold[s]);
+      expect_reg(low_water_reg(s), 1);
+    end
+    axi_wait_all();
+    take_nodes(3);
+    for (int s = 0; s < SLICES; s++) begin
+      expect_reg(slice_base(s) + 18'h3000, threshold[s] + 3);
+      expect_reg(low_water_reg(s), 1);
+    end
+    axi_wait_all();
+
+    // a write of zero keeps the flag, a write of one clears it
+    for (int s = 0; s < SLICES; s++) write_reg(low_water_reg(s), 32'h0000_0000);
+    for (int s = 0; s < SLICES; s++) expect_reg(low_water_reg(s), 1);
+    axi_wait_all();
+    clear_low_water_all();
+    for (int s = 0; s < SLICES; s++) expect_reg(low_water_reg(s), 0);
+    axi_wait_all();
+
+    // a clear while the count stays at the threshold leaves the flag set
+    for (int s = 0; s < SLICES; s++) write_reg(watermark_reg(s), threshold[s] + 3);
+    for (int s = 0; s < SLICES; s++) expect_reg(low_water_reg(s), 1);
+    axi_wait_all();
+    clear_low_water_all();
+    for (int s = 0; s < SLICES; s++) expect_reg(low_water_reg(s), 1);
+    axi_wait_all();
+
+    // the highest threshold and zero
+    for (int s = 0; s < SLICES; s++) begin
+      write_reg(watermark_reg(s), s % 2 == 0 ? 32'h3FF : 32'h0);
+      write_reg(low_water_reg(s), 32'h0000_0001);
+    end
+    check_low_water_all();
+    axi_wait_all();
+    quiesce("watermark");
+    check_low_water_all();
+    axi_wait_all();
+  endtask
+
+  // Thresholds that the traffic never reaches, always passes, or comes
+  // near, read in every slice while four descriptors a cycle go in and out
+  task automatic test_watermark_traffic();
+    int levels [4] = '{0, 1023, 985, 500};
+
+    eco_start(2'b10);
+    program_uniform(440, 1300, 4);
+    for (int s = 0; s < SLICES; s++) write_reg(watermark_reg(s), levels[s % 4]);
+    clear_low_water_all();
+    axi_wait_all();
+
+    gen_groups  = '{440};
+    gen_mc_lane = -1;
+    set_traffic(100, 25, 100);
+    step(200);
+    for (int round = 0; round < 3; round++) begin
+      check_low_water_all();
+      axi_wait_all();
+      for (int s = 0; s < SLICES; s++) if (s % 4 != 0) write_reg(low_water_reg(s), 32'h0000_0001);
+      write_reg(watermark_reg(round), levels[(round + 1) % 4]);
+      step(50);
+    end
+    quiesce("watermark under traffic");
+    check_low_water_all();
+    axi_wait_all();
+    $display("low-water flags seen set by the model: %0d", model.stat_low_sets);
+  endtask
+
+  // Each reset alone in traffic with flags set, and accesses waiting
+  // through it that must be taken in the first cycle their ready is high
+  task automatic test_watermark_resets();
+    axi_item lost_write;
+    axi_item first_read;
+    axi_item dummy_read;
+
+    eco_start(2'b10);
+    program_uniform(10, 10, 1);
+    for (int s = 0; s < SLICES; s++) write_reg(watermark_reg(s), s % 2 == 0 ? 1023 : 100 + s);
+    check_low_water_all();
+    axi_wait_all();
+    gen_groups = '{10};
+    set_traffic(60, 20, 80);
+    step(150);
+
+    // AXI reset alone, a watermark write caught in it
+    lost_write = axi_push(1'b1, watermark_reg(3), 32'h0000_02AA, 4'hF, CHECK_NONE, 0);
+    while (!(lost_write.addr_done && lost_write.data_done)) step(1);
+    step(4);
+    want_axi_rst_n = 1'b0;
+    step(2);
+    first_read = axi_push(1'b0, low_water_reg(2), 0, 0, CHECK_MODEL, 0);
+    check_reg(watermark_reg(5));
+    step(20);
+    watch_arready_from = cyc;
+    want_axi_rst_n = 1'b1;
+    axi_wait(first_read);
+    if (first_read.accepted != first_arready(watch_arready_from)) begin
+      fail($sformatf("LOW_WATER read waiting through the AXI reset taken in cycle %0d, arready first high in %0d",
+                     first_read.accepted, first_arready(watch_arready_from)));
+    end
+    step(60);
+    model.write_lost(lost_write.addr, lost_write.data, lost_write.strb);
+    check_low_water_all();
+    axi_wait_all();
+
+    // core reset alone: both registers clear, the flag stays clear
+    // through the free list's set-up, and the first access works
+    step(100);
+    want_rst_n = 1'b0;
+    step(20);
+    traffic_stop_now();
+    first_read = axi_push(1'b0, low_water_reg(4), 0, 0, CHECK_MODEL, 0);
+    void'(axi_push(1'b1, watermark_reg(6), 32'h0000_0123, 4'b0011, CHECK_MODEL, 0));
+    offer_through_reset(dummy_read, 9);
+    step(20);
+    watch_arready_from = cyc;
+    want_rst_n = 1'b1;
+    wait_core_ready();
+    check_first_transfers(first_read);
+    axi_wait_all();
+    check_low_water_all();
+    axi_wait_all();
+    quiesce("watermark after core reset");
+  endtask
diff --git a/tb/mqm_model.sv b/tb/mqm_model.sv
index a18c782..8beda0b 100644
--- a/tb/mqm_model.sv
+++ b/tb/mqm_model.sv
@@ -18,6 +18,7 @@ package mqm_model_pkg;
   localparam int TAGS         = 256;
   localparam int RESERVE      = 64;
   localparam int BROADCAST_LAG = 32;
+  localparam int NODES_TOTAL  = 1024;
 
   // A broadcast can wait behind a full walk FIFO while unicasts and
   // dequeues of its slice go on, so near the reserve the model leaves a
@@ -25,6 +26,9 @@ package mqm_model_pkg;
   localparam int DECISION_MARGIN = 200;
   localparam bit [31:0] ID_VALUE = 32'h4D514D01;
 
+  // cycles over which the free count is judged against the watermark
+  localparam int LOW_WINDOW_CYCLES = 8;
+
   localparam bit [1:0] RESP_OKAY   = 2'b00;
   localparam bit [1:0] RESP_SLVERR = 2'b10;
 
@@ -161,6 +165,17 @@ package mqm_model_pkg;
     int          mc_drops_open [SLICES];
     int          skip_open_n [SLICES];
 
+    // watermark and low-water flag, each flag known or left open
+    bit [9:0]    watermark  [SLICES];
+    bit [9:0]    wm_issued  [SLICES];
+    int          wm_busy    [SLICES];
+    int          clear_busy [SLICES];
+    bit          low_may0   [SLICES];
+    bit          low_may1   [SLICES];
+    int          free_lo    [SLICES][LOW_WINDOW_CYCLES];
+    int          free_hi    [SLICES][LOW_WINDOW_CYCLES];
+    int          stat_low_sets;
+
     // statistics
     int          stat_uc_admitted;
     int          stat_mc_admitted;
@@ -215,6 +230,16 @@ package mqm_model_pkg;
         unknown_n[s] = 0;
         mc_drops_open[s] = 0;
         skip_open_n[s]   = 0;
+        watermark[s]     = 10'h0;
+        wm_issued[s]     = 10'h0;
+        wm_busy[s]       = 0;
+        clear_busy[s]    = 0;
+        low_may0[s]      = 1'b1;
+        low_may1[s]      = 1'b0;
+        for (int i = 0; i < LOW_WINDOW_CYCLES; i++) begin
+          free_lo[s][i] = NODES_TOTAL;
+          free_hi[s][i] = NODES_TOTAL;
+        end
       end
     endfunction
 
@@ -253,6 +278,63 @@ package mqm_model_pkg;
       return free_base - held(s);
     endfunction
 
+    // ------------------------------------------------------------------
+    // Low-water flag
+    // ------------------------------------------------------------------
+
+    // Called once a cycle. The free count lies between the bounds below,
+    // and FREE_NODES may trail the appends and frees by a few cycles, so
+    // the flag is surely set only when every bound of the window is at
+    // or below the watermark, and may be set when any one is.
+    function void watch_low_water();
+      if (free_base < 0) return;
+      for (int s = 0; s < SLICES; s++) begin
+        int  lo = free_base - held(s);
+        int  hi = lo;
+        int  wm_low  = watermark[s];
+        int  wm_high = watermark[s];
+        bit  sure  = 1'b1;
+        bit  maybe = 1'b0;
+        if (wm_busy[s] > 0) begin
+          if (wm_issued[s] < wm_low) wm_low = wm_issued[s];
+          if (wm_issued[s] > wm_high) wm_high = wm_issued[s];
+        end
+        // the upper bound matters only near the watermark
+        if (lo <= wm_high) hi = lo + outstanding_deq(s) + unappended(s) + unknown_n[s];
+        for (int i = LOW_WINDOW_CYCLES - 1; i > 0; i--) begin
+          free_lo[s][i] = free_lo[s][i - 1];
+          free_hi[s][i] = free_hi[s][i - 1];
+        end
+        free_lo[s][0] = lo;
+        free_hi[s][0] = hi;
+        for (int i = 0; i < LOW_WINDOW_CYCLES; i++) begin
+          if (free_hi[s][i] > wm_low) sure = 1'b0;
+          if (free_lo[s][i] <= wm_high) maybe = 1'b1;
+        end
+        if (sure) begin
+          if (!low_may1[s] || low_may0[s]) stat_low_sets++;
+          low_may1[s] = 1'b1;
+          low_may0[s] = 1'b0;
+        end else if (maybe) begin
+          low_may1[s] = 1'b1;
+        end
+      end
+    endfunction
+
+    function bit low_water_sure(int s);
+      for (int i = 0; i < LOW_WINDOW_CYCLES; i++) begin
+        if (free_hi[s][i] > watermark[s]) return 0;
+      end
+      return 1;
+    endfunction
+
+    function bit low_water_maybe(int s);
+      for (int i = 0; i < LOW_WINDOW_CYCLES; i++) begin
+        if (free_lo[s][i] <= watermark[s]) return 1;
+      end
+      return 0;
+    endfunction
+
     // A pruned replica holds its reserved node until its skip report
     // is taken, which the ports do not show, so it counts until release.
     function int skip_open(int s);
@@ -749,6 +831,8 @@ package mqm_model_pkg;
           14'h3000: return free_nodes(s);
           14'h3004: return mc_drops[s];
           14'h3008: return uc_drops[s];
+          14'h3010: return {22'h0, watermark[s]};
+          14'h3014: return {31'h0, low_may1[s] && !low_may0[s]};
           default:  return 32'h0;
         endcase
       end
@@ -771,6 +855,14 @@ package mqm_model_pkg;
         end
         return 1;
       end
+      if (addr >= 18'h10000 && addr < 18'h30000 && addr[13:0] == 14'h3014) begin
+        int s = (addr - 18'h10000) >> 14;
+        if (value[31:1] != 31'h0) return 0;
+        if (value[0] ? !low_may1[s] : !low_may0[s]) return 0;
+        // the flag is sticky, so a set flag stays set until a clear
+        if (value[0] && clear_busy[s] == 0) low_may0[s] = 1'b0;
+        return 1;
+      end
       return value == want;
     endfunction
 
@@ -798,6 +890,13 @@ package mqm_model_pkg;
           end
         end else if (offset >= 14'h2000 && offset < 14'h3000) begin
           for (int b = 0; b < 4; b++) if (strb[b]) record_issue(s, 4 * offset[11:2] + b);
+        end else if (offset == 14'h3010 && strb[1:0] != 2'b00) begin
+          if (strb[0]) wm_issued[s][7:0] = data[7:0];
+          if (strb[1]) wm_issued[s][9:8] = data[9:8];
+          wm_busy[s]++;
+        end else if (offset == 14'h3014 && strb[0] && data[0]) begin
+          clear_busy[s]++;
+          low_may0[s] = 1'b1;
         end
       end
     endfunction
@@ -817,6 +916,16 @@ package mqm_model_pkg;
           for (int b = 0; b < 4; b++) begin
             if (strb[b]) record_done(s, 4 * offset[11:2] + b, data[8 * b +: 8]);
           end
+        end else if (offset == 14'h3010 && strb[1:0] != 2'b00) begin
+          if (strb[0]) watermark[s][7:0] = data[7:0];
+          if (strb[1]) watermark[s][9:8] = data[9:8];
+          if (wm_busy[s] > 0) wm_busy[s]--;
+        end else if (offset == 14'h3014 && strb[0] && data[0]) begin
+          // a set in the cycle of the clear wins
+          if (clear_busy[s] > 0) clear_busy[s]--;
+          low_may0[s] = 1'b1;
+          if (!low_water_maybe(s)) low_may1[s] = 1'b0;
+          if (low_water_sure(s)) low_may0[s] = 1'b0;
         end
       end
     endfunction
diff --git a/tb/mqm_tb.sv b/tb/mqm_tb.sv
index 38e91ef..0b5642f 100644
--- a/tb/mqm_tb.sv
+++ b/tb/mqm_tb.sv
@@ -275,6 +275,7 @@ module mqm_tb;
     if (outputs_settled) begin
       check_cycle_rules();
       check_node_low();
+      model.watch_low_water();
     end
     if (cyc >= trace_from && cyc <= trace_to) trace_cycle();
     if (cyc > watchdog) begin
diff --git a/tb/mqm_tests.svh b/tb/mqm_tests.svh
index be40069..c7a0bd0 100644
--- a/tb/mqm_tests.svh
+++ b/tb/mqm_tests.svh
@@ -1193,8 +1193,6 @@
     unmapped = '{18'h00010, 18'h00100, 18'h08000, 18'h0FFFC, 18'h30000, 18'h30004, 18'h38000, 18'h3FFFC};
     for (int s = 0; s < SLICES; s++) begin
       unmapped.push_back(slice_base(s) + 18'h300C);
-      unmapped.push_back(slice_base(s) + 18'h3010);
-      unmapped.push_back(slice_base(s) + 18'h3014);
       unmapped.push_back(slice_base(s) + 18'h3018);
       unmapped.push_back(slice_base(s) + 18'h3800);
       unmapped.push_back(slice_base(s) + 18'h3FFC);
diff --git a/tb/runs.txt b/tb/runs.txt
index 61699ae..d2c6bea 100644
--- a/tb/runs.txt
+++ b/tb/runs.txt
@@ -3,15 +3,15 @@
 # Plusargs of each testbench run, one run a line
 # ---------------------------------------------------------------------
 +test=workload
-+test=resets +eco=prune_resets
++test=resets +eco=prune_resets,watermark_resets
 +test=groups +eco=prune_groups
 +test=all_groups
 +test=head_write
 +test=replica_move +eco=prune_pipes
 +test=exhaust
-+test=lanes
++test=lanes +eco=watermark_traffic
 +test=fields +eco=prune_flood
-+test=registers
++test=registers +eco=watermark
 +test=random +seed=1
 +test=random +seed=2
 +test=test_mode_dequeue
