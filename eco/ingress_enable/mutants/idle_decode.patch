diff -ru a/rtl/fabric/xbar_registers.sv b/rtl/fabric/xbar_registers.sv
--- a/rtl/fabric/xbar_registers.sv
+++ b/rtl/fabric/xbar_registers.sv
@@ -97,7 +97,7 @@
     if (!rst_n) begin
       enable_access <= 1'b0;
     end else begin
-      enable_access <= accept && enable_hit;
+      enable_access <= hsel && hready && enable_hit;
     end
   end
 
