diff -ru a/rtl/fabric/xbar_registers.sv b/rtl/fabric/xbar_registers.sv
--- a/rtl/fabric/xbar_registers.sv
+++ b/rtl/fabric/xbar_registers.sv
@@ -56,7 +56,7 @@
   assign accept = hsel && htrans_active && hready;
   assign weight_hit = (haddr[11:8] == 4'h0);
   assign vtime_hit = (haddr[11:5] == VTIME_BASE[11:5]);
-  assign enable_hit = (haddr[11:2] == ENABLE_ADDRESS[11:2]);
+  assign enable_hit = (haddr[9:2] == ENABLE_ADDRESS[9:2]);
 
   // Decode byte lanes 0 and 1, treating any size above a word as a word
   assign word = hsize[2] || hsize[1];
