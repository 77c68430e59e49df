--- a/rtl/slice/mqm_lookup.v
+++ b/rtl/slice/mqm_lookup.v
@@ -23,6 +23,7 @@
     input  wire         node_allocate,
     input  wire         node_freed,
     input  wire         replica_append,
+    input  wire         replica_skip,
     output wire         spare_nonzero,
     input  wire         walk_full,
     input  wire         walk_pop,
@@ -88,9 +89,11 @@
 
     // Free nodes not promised to accepted multicasts. A replica append
     // takes a node that its lookup already reserved, so only unicast
-    // appends count here.
+    // appends count here. A skipped replica takes none, so its node
+    // returns to the spare count.
     wire        unicast_allocate = node_allocate && !replica_append;
-    wire [10:0] spare_kept       = spare_count + {10'd0, node_freed} - {10'd0, unicast_allocate};
+    wire [1:0]  spare_returned   = {1'b0, node_freed} + {1'b0, replica_skip};
+    wire [10:0] spare_kept       = spare_count + {9'd0, spare_returned} - {10'd0, unicast_allocate};
 
     // The count arrives late from the head memory, so the five low bits
     // are subtracted on their own and the borrow picks the upper bits.
--- a/rtl/slice/mqm_slice.v
+++ b/rtl/slice/mqm_slice.v
@@ -14,10 +14,8 @@
     input  wire [3:0]  scan_in,
     /* verilator lint_on UNUSEDSIGNAL */
     output wire [3:0]  scan_out,
-    /* verilator lint_off UNUSEDSIGNAL */
     input  wire [2:0]  slice_id,
     input  wire [1:0]  pipe_id,
-    /* verilator lint_on UNUSEDSIGNAL */
     input  wire        uc_valid,
     input  wire [4:0]  uc_queue,
     input  wire [46:0] uc_payload,
@@ -52,10 +50,8 @@
     output wire [11:0] spare_out
 );
 
-    // Scan chains are stitched after placement, and the identity and
-    // spare pins are reserved for a later change of the walker
-    assign scan_out  = 4'd0;
-    assign spare_out = 12'd0;
+    // Scan chains are stitched after placement
+    assign scan_out = 4'd0;
 
     // =================================================================
     // Input registers
@@ -199,8 +195,11 @@
     wire        unicast_drop;
 
     wire        replica_append;
+    wire        replica_skip;
     wire [4:0]  replica_queue;
     wire [53:0] replica_payload;
+    wire        skip_toggle;
+    wire [7:0]  skip_tag;
 
     wire [9:0]  queue_head;
     wire        queue_ready;
@@ -350,6 +349,7 @@
         .node_allocate   (append_valid),
         .node_freed      (freed_valid),
         .replica_append  (replica_append),
+        .replica_skip    (replica_skip),
         .spare_nonzero   (spare_nonzero),
         .walk_full       (walk_full),
         .walk_pop        (walk_pop),
@@ -398,12 +398,20 @@
         .replica_data1   (replica_data1),
         .unicast_pending (uc_valid_q),
         .node_ready      (node_ready),
+        .port_base       ({pipe_id, slice_id}),
+        .skip_grant      (spare_in[0]),
         .replica_append  (replica_append),
+        .replica_skip    (replica_skip),
         .replica_queue   (replica_queue),
         .replica_payload (replica_payload),
+        .skip_toggle     (skip_toggle),
+        .skip_tag        (skip_tag),
         .idle            (walker_idle)
     );
 
+    // Skip reports on the spare pins, bits 11:9 reserved
+    assign spare_out = {3'd0, skip_toggle, skip_tag};
+
     // Configuration reaches the replica memories only while the walker is
     // idle, so the two requests never meet
     wire       replica_enable0 = (config_replica_enable && !config_replica_select) || (fetch_enable && !fetch_select);
--- a/rtl/slice/mqm_walker.v
+++ b/rtl/slice/mqm_walker.v
@@ -17,9 +17,14 @@
     input  wire [63:0] replica_data1,
     input  wire        unicast_pending,
     input  wire        node_ready,
+    input  wire [4:0]  port_base,
+    input  wire        skip_grant,
     output wire        replica_append,
+    output wire        replica_skip,
     output reg  [4:0]  replica_queue,
     output reg  [53:0] replica_payload,
+    output reg         skip_toggle,
+    output reg  [7:0]  skip_tag,
     output wire        idle
 );
 
@@ -43,6 +48,8 @@
     reg         head_started;
     reg  [2:0]  byte_pointer;
     reg         candidate_valid;
+    reg         candidate_skip;
+    reg         grant_toggle;
 
     wire [191:0] segment_words;
     wire [8:0]   segment_first;
@@ -163,11 +170,16 @@
     wire [7:0] head_record = head_word[8 * byte_index +: 8];
     wire       head_done   = byte_index == head_last;
 
-    // Append decision. The candidate holds the replica's port in
-    // replica_queue[4:3] and its source port in replica_payload[46:40].
-    assign replica_append = candidate_valid && !unicast_pending && node_ready;
+    // Append decision. A record whose global port is the packet's source
+    // port is marked as it loads, and the marked candidate leaves as a
+    // skip, but only while no earlier skip report waits for its grant.
+    wire report_held = skip_toggle != grant_toggle;
+    wire source_hit  = {port_base, head_record[7:6]} == head_payload[46:40];
 
-    wire load  = head_ready && (!candidate_valid || replica_append);
+    assign replica_append = candidate_valid && !candidate_skip && !unicast_pending && node_ready;
+    assign replica_skip   = candidate_valid && candidate_skip && !report_held;
+
+    wire load  = head_ready && (!candidate_valid || replica_append || replica_skip);
     wire drain = load && head_done;
 
     mqm_clock_gate u_candidate_gate (
@@ -181,6 +193,7 @@
         if (load) begin
             replica_queue   <= {head_record[7:6], head_class};
             replica_payload <= {1'b1, head_record[5:0], head_payload};
+            candidate_skip  <= source_hit;
         end
     end
 
@@ -195,7 +208,9 @@
         end
     endfunction
 
-    assign idle = !walk_valid && segment_count == 2'd0 && !candidate_valid;
+    // A held report keeps the walker's gate and the root gate open, because
+    // the grant toggle is in neither enable and must still be sampled.
+    assign idle = !walk_valid && segment_count == 2'd0 && !candidate_valid && !report_held;
 
     mqm_clock_gate u_walker_gate (
         .clk       (clk),
@@ -214,6 +229,9 @@
             fill_valid      <= 1'b0;
             head_started    <= 1'b0;
             candidate_valid <= 1'b0;
+            grant_toggle    <= 1'b0;
+            skip_toggle     <= 1'b0;
+            skip_tag        <= 8'd0;
         end else begin
             // Fetch position
             if (issue) begin
@@ -244,9 +262,16 @@
 
             if (load) begin
                 candidate_valid <= 1'b1;
-            end else if (replica_append) begin
+            end else if (replica_append || replica_skip) begin
                 candidate_valid <= 1'b0;
             end
+
+            // Skip report, held until the grant toggle matches
+            grant_toggle <= skip_grant;
+            if (replica_skip) begin
+                skip_toggle <= !skip_toggle;
+                skip_tag    <= replica_payload[39:32];
+            end
         end
     end
 
