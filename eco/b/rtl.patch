--- a/rtl/slice/mqm_config.v
+++ b/rtl/slice/mqm_config.v
@@ -47,6 +47,8 @@
     reg [7:0]  clear_address;
     reg [15:0] mc_drops;
     reg [15:0] uc_drops;
+    reg [9:0]  watermark;
+    reg        low_water;
 
     integer index;
 
@@ -68,6 +70,8 @@
             12'hC00: register_data = {21'd0, free_count};
             12'hC01: register_data = {16'd0, mc_drops};
             12'hC02: register_data = {16'd0, uc_drops};
+            12'hC04: register_data = {22'd0, watermark};
+            12'hC05: register_data = {31'd0, low_water};
             default: register_data = 32'd0;
         endcase
     end
@@ -210,6 +214,36 @@
         end
     end
 
-    assign busy = state != IDLE || pending || cfg_done;
+    // =================================================================
+    // Free-node watermark
+    // =================================================================
+
+    // Register writes complete in IDLE, in the cycle that sets cfg_done
+    wire register_write  = state == IDLE && pending && request_write;
+    wire watermark_write = register_write && request_address == 12'hC04;
+    wire low_water_clear = register_write && request_address == 12'hC05 && request_strobes[0] && request_data[0];
+
+    // The count is compared only once the head clear is done, so the flag
+    // never sets while the slice comes out of a core reset.
+    wire low_water_reached = cfg_ready && free_count <= {1'b0, watermark};
+
+    always @(posedge clk) begin
+        if (!rst_n) begin
+            watermark <= 10'd0;
+            low_water <= 1'b0;
+        end else begin
+            if (watermark_write && request_strobes[0]) begin
+                watermark[7:0] <= request_data[7:0];
+            end
+            if (watermark_write && request_strobes[1]) begin
+                watermark[9:8] <= request_data[9:8];
+            end
+            low_water <= low_water_reached || (low_water && !low_water_clear);
+        end
+    end
+
+    // The flag's own set keeps the root clock running, since the free
+    // count can reach the watermark in a cycle with no other activity.
+    assign busy = state != IDLE || pending || cfg_done || (low_water_reached && !low_water);
 
 endmodule
