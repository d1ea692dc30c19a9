diff -ru a/rtl/fabric/xbar_registers.sv b/rtl/fabric/xbar_registers.sv
--- a/rtl/fabric/xbar_registers.sv
+++ b/rtl/fabric/xbar_registers.sv
@@ -152,7 +152,7 @@
   // Ingress port enables, one bit per port in byte lane 0, all set in reset
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      ingress_enable <= '1;
+      ingress_enable <= '0;
     end else if (enable_access && !read_pending && lane0) begin
       ingress_enable <= hwdata[PORTS-1:0];
     end
