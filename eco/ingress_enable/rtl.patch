diff -ru a/rtl/fabric/xbar_fabric.sv b/rtl/fabric/xbar_fabric.sv
--- a/rtl/fabric/xbar_fabric.sv
+++ b/rtl/fabric/xbar_fabric.sv
@@ -49,6 +49,7 @@
   logic [PORTS-1:0]                   tile_credit [PORTS];
   logic [PORTS-1:0]                   tile_write [PORTS];
   logic [STAMP_BITS-1:0]              register_data;
+  logic [PORTS-1:0]                   ingress_enable;
 
   // Ingress ports
   for (genvar i = 0; i < PORTS; i++) begin : g_ingress
@@ -56,6 +57,7 @@
       .clk(clk),
       .rst_n(rst_n),
       .scan_en(scan_en),
+      .enable(ingress_enable[i]),
       .in_valid(in_valid[i]),
       .in_ready(in_ready[i]),
       .in_data(in_data[i*CELL_BITS +: CELL_BITS]),
@@ -134,7 +136,8 @@
     .hreadyout(hreadyout),
     .hrdata(register_data),
     .vtime(vtime),
-    .weight(weight)
+    .weight(weight),
+    .ingress_enable(ingress_enable)
   );
 
   // Zero the upper read data and always answer OKAY
diff -ru a/rtl/fabric/xbar_ingress.sv b/rtl/fabric/xbar_ingress.sv
--- a/rtl/fabric/xbar_ingress.sv
+++ b/rtl/fabric/xbar_ingress.sv
@@ -6,6 +6,7 @@
   input  logic                           clk,
   input  logic                           rst_n,
   input  logic                           scan_en,
+  input  logic                           enable,
 
   // ingress port
   input  logic                           in_valid,
@@ -38,6 +39,7 @@
     .clk(clk),
     .rst_n(rst_n),
     .scan_en(scan_en),
+    .enable(enable),
     .in_valid(in_valid),
     .in_ready(in_ready),
     .in_data(in_data),
diff -ru a/rtl/fabric/xbar_registers.sv b/rtl/fabric/xbar_registers.sv
--- a/rtl/fabric/xbar_registers.sv
+++ b/rtl/fabric/xbar_registers.sv
@@ -20,7 +20,8 @@
 
   // register contents
   input  logic [PORTS*STAMP_BITS-1:0]         vtime,
-  output logic [PORTS*PORTS*WEIGHT_BITS-1:0]  weight
+  output logic [PORTS*PORTS*WEIGHT_BITS-1:0]  weight,
+  output logic [PORTS-1:0]                    ingress_enable
 );
 
   localparam int PAIRS = PORTS * PORTS;
@@ -28,10 +29,13 @@
   localparam int LOW_BITS = 8;
   localparam logic [WEIGHT_BITS-1:0] RESET_WEIGHT = WEIGHT_BITS'(WEIGHT_RESET);
   localparam logic [11:0] VTIME_BASE = 12'h100;
+  localparam logic [11:0] ENABLE_ADDRESS = 12'h120;
 
   logic                   accept;
   logic                   weight_hit;
   logic                   vtime_hit;
+  logic                   enable_hit;
+  logic                   enable_access;
   logic                   word;
   logic                   half;
   logic                   byte_lane0;
@@ -52,6 +56,7 @@
   assign accept = hsel && htrans_active && hready;
   assign weight_hit = (haddr[11:8] == 4'h0);
   assign vtime_hit = (haddr[11:5] == VTIME_BASE[11:5]);
+  assign enable_hit = (haddr[11:2] == ENABLE_ADDRESS[11:2]);
 
   // Decode byte lanes 0 and 1, treating any size above a word as a word
   assign word = hsize[2] || hsize[1];
@@ -86,6 +91,16 @@
     end
   end
 
+  // An access to INGRESS_ENABLE, held for its data phase. The read wait
+  // state tells a read from a write.
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      enable_access <= 1'b0;
+    end else begin
+      enable_access <= accept && enable_hit;
+    end
+  end
+
   // Insert one wait state for a read, and hold the bus in reset
   always_ff @(posedge clk) begin
     if (!rst_n) begin
@@ -134,6 +149,15 @@
     assign weight[k*WEIGHT_BITS +: WEIGHT_BITS] = weight_table[k];
   end
 
+  // Ingress port enables, one bit per port in byte lane 0, all set in reset
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      ingress_enable <= '1;
+    end else if (enable_access && !read_pending && lane0) begin
+      ingress_enable <= hwdata[PORTS-1:0];
+    end
+  end
+
   // Read data
   for (genvar j = 0; j < PORTS; j++) begin : g_vtime
     assign vtime_table[j] = vtime[j*STAMP_BITS +: STAMP_BITS];
@@ -145,6 +169,8 @@
       read_data[WEIGHT_BITS-1:0] = weight_table[index];
     end else if (read_vtime) begin
       read_data = vtime_table[index[2:0]];
+    end else if (enable_access) begin
+      read_data[PORTS-1:0] = ingress_enable;
     end
   end
 
diff -ru a/rtl/fabric/xbar_skid_buffer.sv b/rtl/fabric/xbar_skid_buffer.sv
--- a/rtl/fabric/xbar_skid_buffer.sv
+++ b/rtl/fabric/xbar_skid_buffer.sv
@@ -6,6 +6,7 @@
   input  logic                 clk,
   input  logic                 rst_n,
   input  logic                 scan_en,
+  input  logic                 enable,
 
   // ingress port
   input  logic                 in_valid,
@@ -51,12 +52,12 @@
     end
   end
 
-  // Ready, low in reset
+  // Ready, low in reset and while the port is disabled
   always_ff @(posedge clk) begin
     if (!rst_n) begin
       in_ready <= 1'b0;
     end else begin
-      in_ready <= pop || (count_hold != 2'd2);
+      in_ready <= enable && (pop || (count_hold != 2'd2));
     end
   end
 
