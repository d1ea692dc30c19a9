diff -ru a/rtl/fabric/xbar_skid_buffer.sv b/rtl/fabric/xbar_skid_buffer.sv
--- a/rtl/fabric/xbar_skid_buffer.sv
+++ b/rtl/fabric/xbar_skid_buffer.sv
@@ -53,11 +53,14 @@
   end
 
   // Ready, low in reset and while the port is disabled
+  logic enable_late;
+  always_ff @(posedge clk) enable_late <= !rst_n || enable;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_ready <= 1'b0;
     end else begin
-      in_ready <= enable && (pop || (count_hold != 2'd2));
+      in_ready <= enable_late && (pop || (count_hold != 2'd2));
     end
   end
 
