--- a/rtl/dfr_frame_state.sv
+++ b/rtl/dfr_frame_state.sv
@@ -376,8 +376,13 @@
   // counter pulses, a second discard in one cycle is given in the next
   logic [1:0] discard_events;
   logic [2:0] discards_total;
+  logic       cut_error;
 
-  assign discard_events = 2'(drop_on_align) + 2'(drop_previous) + 2'(drop_current) + 2'(long_last);
+  // A frame cut by ALIGN or INPUT_RESET releases its region without a count, so that a
+  // realignment raises no line alarm. A framing error that the cut masks in its own cycle
+  // still counts the frame once.
+  assign cut_error = drop_on_align && sym_valid && (sym_strobe ? code != 7'd0 : code == 7'd0);
+  assign discard_events = 2'(cut_error) + 2'(drop_previous) + 2'(drop_current) + 2'(long_last);
   assign discards_total = {1'b0, discards_owed} + {1'b0, discard_events};
 
   always_ff @(posedge clk or negedge rst_n) begin
--- a/rtl/dfr_regs.sv
+++ b/rtl/dfr_regs.sv
@@ -236,7 +236,7 @@
     always_comb begin
         read_value = '0;
         case (cmd_addr)
-            ADDR_ID: read_value = 16'hDF01;
+            ADDR_ID: read_value = 16'hDF02;
             ADDR_CONTROL: read_value = {10'd0, output_reset_req, channel_reset_req, input_reset_req};
             ADDR_FRAME: read_value = {11'd0, frame_intervals_m1};
             ADDR_STATUS: read_value = {5'd0, bist_busy, frame_ready, output_in_reset, channel_in_reset, input_in_reset};
