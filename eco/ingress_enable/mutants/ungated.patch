diff -ru a/rtl/fabric/xbar_skid_buffer.sv b/rtl/fabric/xbar_skid_buffer.sv
--- a/rtl/fabric/xbar_skid_buffer.sv
+++ b/rtl/fabric/xbar_skid_buffer.sv
@@ -57,7 +57,7 @@
     if (!rst_n) begin
       in_ready <= 1'b0;
     end else begin
-      in_ready <= enable && (pop || (count_hold != 2'd2));
+      in_ready <= pop || (count_hold != 2'd2);
     end
   end
 
