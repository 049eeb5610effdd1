--- a/scripts/bist_sim/bist_bench.sv
+++ b/scripts/bist_sim/bist_bench.sv
@@ -203,7 +203,8 @@
     rst_n = 1'b1;
     repeat (3) @(posedge spi_sclk);
     watching = 1'b1;
-    read_check(ADDR_ID, 16'hDF01, "ID");
+    // ID of release 1.1
+    read_check(ADDR_ID, 16'hDF02, "ID");
 
     // every channel held in reset
     spi_write(ADDR_CONTROL, 16'h001E);
--- a/scripts/reset_x_sim/reset_x_tb.sv
+++ b/scripts/reset_x_sim/reset_x_tb.sv
@@ -146,10 +146,10 @@
         // one-interval frames
         spi_transfer(1'b0, 7'h02, 16'h0000, read_data);
 
-        // ID
+        // ID of release 1.1
         spi_transfer(1'b1, 7'h00, 16'h0000, read_data);
-        if (read_data !== 16'hDF01) begin
-            $display("RESET-X FAIL: ID read %h, not DF01", read_data);
+        if (read_data !== 16'hDF02) begin
+            $display("RESET-X FAIL: ID read %h, not DF02", read_data);
             $fatal(1);
         end
 
