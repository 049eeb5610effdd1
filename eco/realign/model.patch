--- a/model/dfr_model_pkg.sv
+++ b/model/dfr_model_pkg.sv
@@ -235,6 +235,8 @@
     bit timed_out;
 
     bit region_busy [REGIONS];
+    bit cut_pending;
+    int cut_region;
     int ready_count;
     dfr_minislot expected[$];
     bit phase_check;
@@ -245,6 +247,7 @@
     int frames_sent;
     int frames_ready;
     int frames_started;
+    int frames_cut;
 
     function new(int channel);
       this.channel = channel;
@@ -267,6 +270,8 @@
       timed_out = 0;
       region_busy[0] = 0;
       region_busy[1] = 0;
+      cut_pending = 0;
+      cut_region = 0;
       ready_count = 0;
       expected.delete();
       symbols_discarded = 0;
@@ -275,6 +280,7 @@
       frames_sent = 0;
       frames_ready = 0;
       frames_started = 0;
+      frames_cut = 0;
     endfunction
 
     function void start_frame(frame_config_t configuration);
@@ -341,9 +347,19 @@
 
     function void symbol(bit strobe, logic [20:0] data, longint cycle, frame_config_t configuration);
       check_guard(cycle);
+
+      // a completed frame is judged by the next symbol even on an unaligned channel
+      if (waiting) begin
+        if (strobe)
+          confirm();
+        else
+          reject_waiting();
+      end
+
       if (!aligned) begin
         if (!strobe) begin
           symbols_discarded++;
+          free_cut_region();
           return;
         end
         aligned = 1;
@@ -353,13 +369,6 @@
         frame_due = 1;
       end
 
-      if (waiting) begin
-        if (strobe)
-          confirm();
-        else
-          reject_waiting();
-      end
-
       if (strobe && code >= CODES / 2) begin
         frame_fault();
         code = 0;
@@ -374,6 +383,7 @@
         frame_due = 0;
         start_frame(configuration);
       end
+      free_cut_region();
 
       if (strobe && code > 0)
         frame_fault();
@@ -409,16 +419,41 @@
       symbols_discarded++;
     endfunction
 
-    // INPUT_RESET and ALIGN discard the filling frame and count it
+    // INPUT_RESET and ALIGN release the filling frame's region without a count, and leave a
+    // completed frame waiting for its confirmation
     function void unalign();
-      if (waiting)
-        fail($sformatf("channel %0d loses alignment while a frame waits for confirmation", channel));
-      frame_fault();
+      if (filling) begin
+        region_busy[frame_region] = 0;
+        frames_cut++;
+      end
+      filling = 0;
+      aligned = 0;
+      frame_due = 0;
+    endfunction
+
+    // ALIGN or the first cycle of INPUT_RESET together with a symbol. a late or missing strobe
+    // or a short interval that the symbol shows under the old phase still counts the cut frame
+    // once, and the frame's region stays taken for a frame that the symbol starts, as in the chip
+    function void unalign_with_symbol(bit strobe);
+      if (filling) begin
+        if (strobe ? code != 0 : code == 0)
+          frames_discarded++;
+        else
+          frames_cut++;
+        cut_pending = 1;
+        cut_region = frame_region;
+      end
       filling = 0;
       aligned = 0;
       frame_due = 0;
     endfunction
 
+    function void free_cut_region();
+      if (cut_pending)
+        region_busy[cut_region] = 0;
+      cut_pending = 0;
+    endfunction
+
     // CHANNEL_RESET frees every region without a count and keeps the mini-slot in flight
     function void channel_reset(bit keep_front);
       dfr_minislot front;
@@ -436,6 +471,7 @@
       waiting = 0;
       region_busy[0] = 0;
       region_busy[1] = 0;
+      cut_pending = 0;
       ready_count = 0;
     endfunction
 
