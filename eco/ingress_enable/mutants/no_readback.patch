diff -ru a/rtl/fabric/xbar_registers.sv b/rtl/fabric/xbar_registers.sv
--- a/rtl/fabric/xbar_registers.sv
+++ b/rtl/fabric/xbar_registers.sv
@@ -169,8 +169,6 @@
       read_data[WEIGHT_BITS-1:0] = weight_table[index];
     end else if (read_vtime) begin
       read_data = vtime_table[index[2:0]];
-    end else if (enable_access) begin
-      read_data[PORTS-1:0] = ingress_enable;
     end
   end
 
