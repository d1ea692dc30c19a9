diff -ru a/rtl/fabric/xbar_registers.sv b/rtl/fabric/xbar_registers.sv
--- a/rtl/fabric/xbar_registers.sv
+++ b/rtl/fabric/xbar_registers.sv
@@ -150,11 +150,14 @@
   end
 
   // Ingress port enables, one bit per port in byte lane 0, all set in reset
+  logic [PORTS-1:0] enable_q;
+  assign ingress_enable = (rst_n && enable_access && !read_pending && lane0) ? hwdata[PORTS-1:0] : enable_q;
+
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ingress_enable <= '1;
+      enable_q <= '1;
     end else if (enable_access && !read_pending && lane0) begin
-      ingress_enable <= hwdata[PORTS-1:0];
+      enable_q <= hwdata[PORTS-1:0];
     end
   end
 
@@ -170,7 +173,7 @@
     end else if (read_vtime) begin
       read_data = vtime_table[index[2:0]];
     end else if (enable_access) begin
-      read_data[PORTS-1:0] = ingress_enable;
+      read_data[PORTS-1:0] = enable_q;
     end
   end
 
