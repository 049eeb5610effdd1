--- a/model/dfr_model_pkg.sv
+++ b/model/dfr_model_pkg.sv
@@ -488,31 +488,34 @@
   endclass
 
   // fault-free March C- on rows 0..last_row of the three banks, in access order
-  function automatic logic [63:0] bist_signature(int last_row);
+  // a run cut short by an abort feeds only its first reads to the MISR, and reads < 0 means all
+  function automatic logic [63:0] bist_signature(int last_row, int reads = -1);
     logic [63:0] cells [BANKS][ROWS];
     logic [63:0] misr;
+    int fed;
     misr = MISR_SEED;
+    fed = 0;
     for (int b = 0; b < BANKS; b++) begin
       for (int r = 0; r <= last_row; r++)
         cells[b][r] = '0;
       for (int r = 0; r <= last_row; r++) begin
-        misr = misr_step(misr, cells[b][r]);
+        misr = bist_feed(misr, cells[b][r], fed, reads);
         cells[b][r] = '1;
       end
       for (int r = 0; r <= last_row; r++) begin
-        misr = misr_step(misr, cells[b][r]);
+        misr = bist_feed(misr, cells[b][r], fed, reads);
         cells[b][r] = '0;
       end
       for (int r = last_row; r >= 0; r--) begin
-        misr = misr_step(misr, cells[b][r]);
+        misr = bist_feed(misr, cells[b][r], fed, reads);
         cells[b][r] = '1;
       end
       for (int r = last_row; r >= 0; r--) begin
-        misr = misr_step(misr, cells[b][r]);
+        misr = bist_feed(misr, cells[b][r], fed, reads);
         cells[b][r] = '0;
       end
       for (int r = last_row; r >= 0; r--)
-        misr = misr_step(misr, cells[b][r]);
+        misr = bist_feed(misr, cells[b][r], fed, reads);
     end
     return misr;
   endfunction
@@ -521,4 +524,45 @@
     return {misr[62:0], 1'b0} ^ (misr[63] ? MISR_TAPS : 64'h0) ^ data;
   endfunction
 
+  function automatic logic [63:0] bist_feed(logic [63:0] misr, logic [63:0] data, inout int fed, input int reads);
+    if (reads >= 0 && fed >= reads)
+      return misr;
+    fed++;
+    return misr_step(misr, data);
+  endfunction
+
+  // run schedule in core cycles, counted from the cycle in which busy rises
+  function automatic int bist_march_cycles(int last_row);
+    return 10 * (last_row + 1);
+  endfunction
+
+  function automatic int bist_bank_cycle(int last_row, int bank);
+    return bank * (bist_march_cycles(last_row) + 3);
+  endfunction
+
+  function automatic int bist_busy_cycles(int last_row);
+    return bist_bank_cycle(last_row, BANKS) + 3;
+  endfunction
+
+  // reads issued up to and including a cycle of the run
+  function automatic int bist_reads(int last_row, int cycle);
+    int rows;
+    int bank;
+    int step;
+    int reads;
+    rows = last_row + 1;
+    bank = cycle / bist_bank_cycle(last_row, 1);
+    if (bank >= BANKS)
+      return 15 * rows;
+    reads = 5 * rows * bank;
+    step = cycle - bist_bank_cycle(last_row, bank) - 2;
+    if (step < rows)
+      return reads;
+    if (step < 9 * rows)
+      return reads + (step - rows) / 2 + 1;
+    if (step < 10 * rows)
+      return reads + 4 * rows + step - 9 * rows + 1;
+    return reads + 5 * rows;
+  endfunction
+
 endpackage
