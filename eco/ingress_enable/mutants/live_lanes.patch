diff -ru a/rtl/fabric/xbar_registers.sv b/rtl/fabric/xbar_registers.sv
--- a/rtl/fabric/xbar_registers.sv
+++ b/rtl/fabric/xbar_registers.sv
@@ -153,7 +153,7 @@
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       ingress_enable <= '1;
-    end else if (enable_access && !read_pending && lane0) begin
+    end else if (enable_access && !read_pending && (word || half || byte_lane0)) begin
       ingress_enable <= hwdata[PORTS-1:0];
     end
   end
