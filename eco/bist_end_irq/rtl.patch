--- a/rtl/dfr_regs.sv
+++ b/rtl/dfr_regs.sv
@@ -69,6 +69,7 @@
     logic        drop_sync;
     logic        drop_seen;
     logic        input_drop;
+    logic        bist_end;
     logic        bist_done_seen;
     logic [9:0]  irq_events;
     logic [9:0]  irq_status;
@@ -136,11 +137,14 @@
             bist_done_seen <= 1'b0;
         end else begin
             drop_seen <= drop_sync;
-            bist_done_seen <= bist_done;
+            bist_done_seen <= bist_end;
         end
     end
 
-    assign irq_events = {bist_done && !bist_done_seen, overrun_pulse, discard_pulse, input_drop};
+    // done or aborted holds until the next accepted start, so each run gives one edge.
+    // The register keeps its release 2.0 name, since the metal fix reuses its flop.
+    assign bist_end = bist_done || bist_aborted;
+    assign irq_events = {bist_end && !bist_done_seen, overrun_pulse, discard_pulse, input_drop};
 
     // configuration
     always_ff @(posedge clk or negedge rst_n) begin
@@ -236,7 +240,7 @@
     always_comb begin
         read_value = '0;
         case (cmd_addr)
-            ADDR_ID: read_value = 16'hDF03;
+            ADDR_ID: read_value = 16'hDF04;
             ADDR_CONTROL: read_value = {10'd0, output_reset_req, channel_reset_req, input_reset_req};
             ADDR_FRAME: read_value = {11'd0, frame_intervals_m1};
             ADDR_STATUS: read_value = {5'd0, bist_busy, frame_ready, output_in_reset, channel_in_reset, input_in_reset};
