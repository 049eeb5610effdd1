--- a/scripts/bist_sim/bist_bench.sv
+++ b/scripts/bist_sim/bist_bench.sv
@@ -203,8 +203,8 @@
     rst_n = 1'b1;
     repeat (3) @(posedge spi_sclk);
     watching = 1'b1;
-    // ID of release 1.1
-    read_check(ADDR_ID, 16'hDF03, "ID");
+    // ID of release 2.1
+    read_check(ADDR_ID, 16'hDF04, "ID");
 
     // every channel held in reset
     spi_write(ADDR_CONTROL, 16'h001E);
--- a/scripts/reset_x_sim/reset_x_tb.sv
+++ b/scripts/reset_x_sim/reset_x_tb.sv
@@ -146,10 +146,10 @@
         // one-interval frames
         spi_transfer(1'b0, 7'h02, 16'h0000, read_data);
 
-        // ID of release 1.1
+        // ID of release 2.1
         spi_transfer(1'b1, 7'h00, 16'h0000, read_data);
-        if (read_data !== 16'hDF03) begin
-            $display("RESET-X FAIL: ID read %h, not DF03", read_data);
+        if (read_data !== 16'hDF04) begin
+            $display("RESET-X FAIL: ID read %h, not DF04", read_data);
             $fatal(1);
         end
 
