Testbench change for INGRESS_ENABLE, generated with diff -ru against tb/ of release 1.1.

diff -ru a/tb/xbar_fabric_tb.sv b/tb/xbar_fabric_tb.sv
--- a/tb/xbar_fabric_tb.sv
+++ b/tb/xbar_fabric_tb.sv
@@ -162,6 +162,26 @@
   int reads_checked;
   int writes_done;
 
+  // INGRESS_ENABLE as written over the bus, with the edge of the last write
+  bit [PORTS-1:0] enable_now;
+  bit [PORTS-1:0] enable_last;
+  bit [PORTS-1:0] enable_next;
+  bit data_live;
+  int enable_writes;
+  longint enable_edge;
+  bit [PORTS-1:0] enable_value;
+  longint reset_first_edge;
+  longint reset_last_edge;
+
+  // ingress pins by cycle, and handshakes by the edge that samples them
+  bit trace_on;
+  bit [PORTS-1:0] ready_trace[longint];
+  bit [PORTS-1:0] valid_trace[longint];
+  bit [PORTS-1:0] taken_trace[longint];
+  bit request_trace[longint];
+  bit idle_at_enable;
+  bit [PORTS-1:0] scramble;
+
   // Draw at most once per statement and never inside ?:, because
   // simulators order and hoist such calls differently, and every simulator
   // must see the same sequence.
@@ -417,6 +437,15 @@
 
   function automatic void drive_ingress(bit probe);
     for (int i = 0; i < PORTS; i++) begin
+
+      // toggle valid with unknown data on a disabled port
+      if (scramble[i]) begin
+        in_valid[i] = cycle[0];
+        in_data[i*CELL_BITS +: CELL_BITS] = 'x;
+        in_dest[i*PORT_BITS +: PORT_BITS] = 'x;
+        continue;
+      end
+
       if (!holding[i]) begin
         if (directed[i].size() > 0)
           new_cell(i, directed[i].pop_front());
@@ -441,6 +470,11 @@
     for (int i = 0; i < PORTS; i++) begin
       if (window_open && in_ready[i] !== 1'b1)
         ingress_stalls[i]++;
+      if (scramble[i]) begin
+        if (in_valid[i] && in_ready[i] === 1'b1)
+          fail($sformatf("input %0d took a cell while its source was scrambled", i));
+        continue;
+      end
       if (in_valid[i] && in_ready[i] === 1'b1) begin
         expect_tag[held_dest[i]][i].push_back(held_data[i][31:0]);
         expect_cycle[held_dest[i]][i].push_back(cycle);
@@ -541,6 +575,7 @@
     if (hready_last) begin
       data_valid = address_valid;
       data_op = address_op;
+      data_live = rst_history[0];
       address_valid = 0;
       if (data_valid && data_op.kind == OP_OTHER)
         other_left = data_op.count;
@@ -584,6 +619,15 @@
       hsize = 3'(random_below(3));
       hburst = 3'b000;
       hprot = 4'b0011;
+
+      // park the idle bus on INGRESS_ENABLE, alternating IDLE and BUSY
+      if (idle_at_enable) begin
+        hsel = 1'b1;
+        htrans = {1'b0, cycle[0]};
+        haddr = ENABLE_ADDR;
+        hwrite = 1'b1;
+        hsize = 3'd2;
+      end
     end
 
     // data phase pins
@@ -609,6 +653,52 @@
     hready_last = hready_now;
   endfunction
 
+  function automatic bit lane_zero(bit [11:0] addr, bit [2:0] size);
+    if (size == 3'd0)
+      return addr[1:0] == 2'd0;
+    if (size == 3'd1)
+      return addr[1] == 1'b0;
+    return 1'b1;
+  endfunction
+
+  // Check that in_ready of a port is low in every cycle that follows a
+  // cycle in which its enable bit was 0, then work out the bit after the
+  // next edge.
+  function automatic void track_enable();
+    enable_last = enable_now;
+    enable_now = enable_next;
+    if (rst_history[0] == 1'b0) begin
+      data_live = 0;
+      if (rst_history[1] == 1'b1)
+        reset_first_edge = cycle;
+      reset_last_edge = cycle;
+    end
+
+    for (int i = 0; i < PORTS; i++) begin
+      if (!enable_last[i] && in_ready[i] === 1'b1)
+        fail($sformatf("in_ready[%0d] high in cycle %0d after a cycle with INGRESS_ENABLE[%0d] at 0", i, cycle, i));
+    end
+
+    if (trace_on) begin
+      ready_trace[cycle] = in_ready;
+      valid_trace[cycle] = in_valid;
+      taken_trace[cycle + 1] = in_valid & in_ready;
+      request_trace[cycle] = hsel && htrans[1];
+    end
+
+    // a write ending at the next edge, accepted and ended outside reset
+    enable_next = enable_now;
+    if (rst_n == 1'b0) begin
+      enable_next = '1;
+    end else if (data_valid && data_live && hready_last && data_op.kind == OP_WRITE
+                 && data_op.addr[11:2] == ENABLE_ADDR[11:2] && lane_zero(data_op.addr, data_op.size)) begin
+      enable_next = hwdata[PORTS-1:0];
+      enable_writes++;
+      enable_edge = cycle + 1;
+      enable_value = hwdata[PORTS-1:0];
+    end
+  endfunction
+
   function automatic void drive_egress();
     for (int j = 0; j < PORTS; j++)
       eg_ready[j] = chance(egress_rate[j]);
@@ -637,6 +727,7 @@
     record_ingress();
     record_egress();
     check_egress_hold();
+    track_enable();
 
     // the next edge resets the tiles
     if (rst_history[0] == 1'b0)
@@ -1052,11 +1143,11 @@
     ahb_write(12'h200, 32'hffff_ffff);
     ahb_write(12'hffc, 32'hffff_ffff);
     ahb_write(12'h7fd, 32'hffff_ffff, 3'd0);
-    ahb_read(12'h120, 1, 0);
+    ahb_read(ENABLE_ADDR, 1, 32'hff);
     ahb_read(12'h200, 1, 0);
     ahb_read(12'h7fc, 1, 0);
     ahb_read(12'hffc, 1, 0);
-    ahb_read(12'h11c + 12'd4, 1, 0);
+    ahb_read(ENABLE_ADDR + 12'd4, 1, 0);
     ahb_read(weight_addr(0, 0), 1, 5);
     ahb_read(weight_addr(7, 7), 1, (63 * 13 + 5) & WEIGHT_MAX);
     wait_ahb();
@@ -1279,6 +1370,532 @@
     read_all_vtime();
   endtask
 
+  // port enable helpers
+
+  // Queue a word write of INGRESS_ENABLE on an idle bus and return the edge
+  // that ends its data phase. Bits 31:8 carry ones, which the register
+  // must ignore.
+  function automatic longint enable_write(bit [PORTS-1:0] value);
+    if (ahb_background || ahb_queue.size() != 0 || address_valid || data_valid)
+      fail("INGRESS_ENABLE write queued on a busy bus");
+    ahb_write(ENABLE_ADDR, 32'hffff_ff00 | 32'(value));
+    return cycle + 2;
+  endfunction
+
+  function automatic void expect_write_edge(longint write_end, bit [PORTS-1:0] value, string label);
+    if (enable_edge != write_end || enable_value != value)
+      fail($sformatf("%s: INGRESS_ENABLE took %02h at edge %0d, expected %02h at edge %0d", label, enable_value, enable_edge, value, write_end));
+  endfunction
+
+  function automatic void expect_ready(int port, longint first, longint last, bit value, string label);
+    for (longint c = first; c <= last; c++) begin
+      if (!ready_trace.exists(c))
+        fail($sformatf("%s: in_ready of cycle %0d was not traced", label, c));
+      else if (ready_trace[c][port] != value)
+        fail($sformatf("%s: in_ready[%0d] is %0d in cycle %0d, expected %0d", label, port, ready_trace[c][port], c, value));
+    end
+  endfunction
+
+  function automatic void expect_valid(int port, longint first, longint last, string label);
+    for (longint c = first; c <= last; c++) begin
+      if (!valid_trace.exists(c))
+        fail($sformatf("%s: in_valid of cycle %0d was not traced", label, c));
+      else if (valid_trace[c][port] != 1'b1)
+        fail($sformatf("%s: in_valid[%0d] is low in cycle %0d, so the port was not offering", label, port, c));
+    end
+  endfunction
+
+  function automatic void expect_taken(int port, longint first, longint last, bit value, string label);
+    for (longint e = first; e <= last; e++) begin
+      if (!taken_trace.exists(e))
+        fail($sformatf("%s: handshakes at edge %0d were not traced", label, e));
+      else if (taken_trace[e][port] != value && value)
+        fail($sformatf("%s: input %0d handed over no cell at edge %0d", label, port, e));
+      else if (taken_trace[e][port] != value)
+        fail($sformatf("%s: input %0d handed over a cell at edge %0d", label, port, e));
+    end
+  endfunction
+
+  function automatic longint last_taken(int port, longint first, longint last);
+    longint found;
+    found = -1;
+    for (longint e = first; e <= last; e++) begin
+      if (taken_trace.exists(e) && taken_trace[e][port])
+        found = e;
+    end
+    return found;
+  endfunction
+
+  function automatic void expect_delivered(int port, string label);
+    for (int j = 0; j < PORTS; j++) begin
+      if (expect_tag[j][port].size() != 0)
+        fail($sformatf("%s: %0d cells from input %0d to output %0d not delivered", label, expect_tag[j][port].size(), port, j));
+    end
+  endfunction
+
+  function automatic void expect_full_rate(int except_output, int except_input, string label);
+    for (int j = 0; j < PORTS; j++) begin
+      if (j != except_output && delivered[j] != window_cycles)
+        fail($sformatf("%s: output %0d delivered %0d cells in %0d cycles", label, j, delivered[j], window_cycles));
+    end
+    for (int i = 0; i < PORTS; i++) begin
+      if (i != except_input && ingress_stalls[i] != 0)
+        fail($sformatf("%s: input %0d stalled %0d of %0d cycles", label, i, ingress_stalls[i], window_cycles));
+    end
+  endfunction
+
+  // every input at full rate to its own output
+  function automatic void permutation_traffic(int shift);
+    for (int i = 0; i < PORTS; i++) begin
+      source_mode[i] = SOURCE_FIXED;
+      source_fixed[i] = port_t'((i + shift) % PORTS);
+      source_rate[i] = 100;
+    end
+  endfunction
+
+  function automatic void random_enable_op();
+    int pick;
+    bit [31:0] data;
+    bit [PORTS-1:0] mask;
+    pick = random_below(100);
+    data = random32();
+    if (pick < 45) begin
+      mask = '1;
+      for (int k = 0; k < 3; k++) begin
+        int port;
+        port = random_below(PORTS);
+        if (chance(60))
+          mask[port] = 1'b0;
+      end
+      ahb_write(ENABLE_ADDR, {data[31:8], mask});
+    end else if (pick < 60) begin
+      ahb_write(ENABLE_ADDR, data | 32'hff);
+    end else if (pick < 65) begin
+      ahb_write(ENABLE_ADDR, data & 32'hffff_ff00);
+    end else if (pick < 75) begin
+      ahb_write(ENABLE_ADDR + 12'(1 + random_below(3)), data, 3'd0);
+    end else if (pick < 85) begin
+      ahb_write(ENABLE_ADDR + 12'(2 * random_below(2)), data, 3'd1);
+    end else begin
+      ahb_read(ENABLE_ADDR, 0, 0, 3'(random_below(3)));
+    end
+  endfunction
+
+  // port enable tests
+  task automatic test_enable_register();
+    longint write_end;
+    bit [PORTS-1:0] value;
+    bit [11:0] unmapped[16] = '{12'h124, 12'h128, 12'h12c, 12'h130, 12'h13c, 12'h140, 12'h160, 12'h1a0,
+                                12'h1fc, 12'h220, 12'h320, 12'h520, 12'h920, 12'hd20, 12'hf20, 12'hffc};
+    trace_on = 1;
+    egress_all(100);
+
+    $display("enable_register: reset value");
+    ahb_read(ENABLE_ADDR, 1, 32'hff);
+    ahb_read(ENABLE_ADDR, 1, 32'hff, 3'd0);
+    ahb_read(ENABLE_ADDR, 1, 32'hff, 3'd1);
+    wait_ahb();
+    for (int k = 0; k < PORTS; k++)
+      expect_ready(k, cycle - 4, cycle - 1, 1, "reset value");
+
+    // each write moves in_ready of idle ports one edge after the register
+    $display("enable_register: each bit cleared alone and set alone");
+    value = '1;
+    for (int i = 0; i < PORTS; i++) begin
+      for (int pass = 0; pass < 2; pass++) begin
+        bit [PORTS-1:0] next;
+        next = PORTS'(1) << i;
+        if (pass == 0)
+          next = ~next;
+        write_end = enable_write(next);
+        ahb_read(ENABLE_ADDR, 1, 32'(next));
+        wait_ahb();
+        tick(2);
+        expect_write_edge(write_end, next, "bit walk");
+        for (int k = 0; k < PORTS; k++) begin
+          expect_ready(k, write_end, write_end, value[k], "bit walk");
+          expect_ready(k, write_end + 1, cycle - 1, next[k], "bit walk");
+        end
+        value = next;
+      end
+    end
+    write_end = enable_write('0);
+    wait_ahb();
+    tick(2);
+    expect_write_edge(write_end, '0, "all off");
+    for (int k = 0; k < PORTS; k++) begin
+      expect_ready(k, write_end, write_end, value[k], "all off");
+      expect_ready(k, write_end + 1, cycle - 1, 0, "all off");
+    end
+
+    $display("enable_register: byte lanes and sizes");
+    ahb_write(ENABLE_ADDR, 32'hffff_ff5a);
+    ahb_read(ENABLE_ADDR, 1, 32'h5a);
+    ahb_write(ENABLE_ADDR + 12'd1, 32'hc396_69a5, 3'd0);
+    ahb_write(ENABLE_ADDR + 12'd2, 32'h0000_0000, 3'd0);
+    ahb_write(ENABLE_ADDR + 12'd3, 32'hffff_ffff, 3'd0);
+    ahb_write(ENABLE_ADDR + 12'd2, 32'h3c69_96c3, 3'd1);
+    ahb_write(ENABLE_ADDR + 12'd3, 32'h0000_0000, 3'd1);
+    ahb_read(ENABLE_ADDR, 1, 32'h5a);
+    ahb_write(ENABLE_ADDR, 32'hffff_ff81, 3'd0);
+    ahb_read(ENABLE_ADDR, 1, 32'h81, 3'd0);
+    ahb_write(ENABLE_ADDR, 32'hffff_0024, 3'd1);
+    ahb_read(ENABLE_ADDR, 1, 32'h24, 3'd1);
+    ahb_write(ENABLE_ADDR, 32'h1234_56e7, 3'd3);
+    ahb_read(ENABLE_ADDR, 1, 32'he7);
+    ahb_write(ENABLE_ADDR, 32'hffff_ffff);
+    ahb_read(ENABLE_ADDR, 1, 32'hff);
+
+    // Unaligned transfers take their lanes as the interface gives them: a
+    // halfword by haddr[1], a word or larger in all four lanes.
+    ahb_write(ENABLE_ADDR + 12'd1, 32'hffff_ff3c, 3'd1);
+    ahb_read(ENABLE_ADDR, 1, 32'h3c);
+    ahb_write(ENABLE_ADDR + 12'd2, 32'hffff_ffc3, 3'd2);
+    ahb_read(ENABLE_ADDR, 1, 32'hc3);
+    ahb_write(ENABLE_ADDR + 12'd3, 32'hffff_ff5a, 3'd3);
+    ahb_read(ENABLE_ADDR, 1, 32'h5a);
+
+    // lanes belong to the write's own address phase, not to the next one
+    ahb_write(ENABLE_ADDR + 12'd3, 32'hffff_ff00, 3'd0);
+    ahb_write(ENABLE_ADDR + 12'd4, 32'h0000_0000);
+    ahb_read(ENABLE_ADDR, 1, 32'h5a);
+    ahb_write(ENABLE_ADDR, 32'hffff_ff81, 3'd0);
+    ahb_write(ENABLE_ADDR + 12'd1, 32'hffff_ffff, 3'd0);
+    ahb_read(ENABLE_ADDR, 1, 32'h81);
+    wait_ahb();
+
+    $display("enable_register: read after write and write after read");
+    ahb_write(ENABLE_ADDR, 32'h0000_0099);
+    ahb_read(ENABLE_ADDR, 1, 32'h99);
+    ahb_write(ENABLE_ADDR, 32'h0000_0066);
+    ahb_read(ENABLE_ADDR, 1, 32'h66);
+    wait_ahb();
+
+    $display("enable_register: IDLE and BUSY at the register, and another slave's write to it");
+    ahb_write(ENABLE_ADDR, 32'h0000_00a5);
+    wait_ahb();
+    idle_at_enable = 1;
+    ahb_idle(12);
+    wait_ahb();
+    idle_at_enable = 0;
+    for (int n = 0; n < 3; n++) begin
+      ahb_op_t other;
+      other = make_op(OP_OTHER, ENABLE_ADDR + 12'(n), 3'(n % 3), 32'h0000_0001);
+      other.count = n;
+      ahb_queue.push_back(other);
+    end
+    ahb_read(ENABLE_ADDR, 1, 32'ha5);
+    wait_ahb();
+
+    $display("enable_register: back-to-back transfers from 0x11c to 0x124");
+    ahb_write(vtime_addr(7), 32'hffff_ffff);
+    ahb_write(ENABLE_ADDR, 32'h0000_0042);
+    ahb_write(ENABLE_ADDR + 12'd4, 32'hffff_ffff);
+    ahb_read(vtime_addr(7), 1, 0);
+    ahb_read(ENABLE_ADDR, 1, 32'h42);
+    ahb_read(ENABLE_ADDR + 12'd4, 1, 0);
+    ahb_write(ENABLE_ADDR, 32'h0000_0024);
+    ahb_read(vtime_addr(7), 1, 0);
+    wait_ahb();
+
+    $display("enable_register: other slave's wait states around the register");
+    ahb_other(3);
+    ahb_write(ENABLE_ADDR, 32'h0000_000f);
+    ahb_other(2);
+    ahb_read(ENABLE_ADDR, 1, 32'h0f);
+    ahb_write(ENABLE_ADDR, 32'h0000_00f0);
+    ahb_other(1);
+    ahb_read(ENABLE_ADDR, 1, 32'hf0);
+    wait_ahb();
+
+    $display("enable_register: offsets 0x124 to 0xFFF and the weights");
+    ahb_write(ENABLE_ADDR, 32'h0000_003c);
+    foreach (unmapped[n]) begin
+      ahb_write(unmapped[n], 32'h0000_0000);
+      ahb_write(unmapped[n], 32'hffff_ffff);
+      ahb_read(unmapped[n], 1, 0);
+    end
+    for (int b = 4; b < 8; b++)
+      ahb_write(ENABLE_ADDR + 12'(b), 32'hffff_ffff, 3'd0);
+    ahb_write(ENABLE_ADDR + 12'd4, 32'h0000_0000, 3'd1);
+    ahb_write(ENABLE_ADDR + 12'd6, 32'hffff_ffff, 3'd1);
+    ahb_read(ENABLE_ADDR + 12'd5, 1, 0, 3'd0);
+    ahb_read(ENABLE_ADDR, 1, 32'h3c);
+    ahb_write(weight_addr(1, 0), 32'h0000_0000);
+    ahb_read(ENABLE_ADDR, 1, 32'h3c);
+    ahb_read(weight_addr(1, 0), 1, 0);
+    ahb_read(weight_addr(0, 0), 1, WEIGHT_RESET);
+    ahb_read(weight_addr(7, 7), 1, WEIGHT_RESET);
+    set_weight(1, 0, WEIGHT_RESET);
+    wait_ahb();
+
+    $display("enable_register: one cell from every port with every port enabled");
+    write_end = enable_write('1);
+    wait_ahb();
+    tick(2);
+    expect_write_edge(write_end, '1, "enabled again");
+    for (int i = 0; i < PORTS; i++)
+      directed[i].push_back(port_t'(PORTS - 1 - i));
+    drain();
+    if (cells_out != PORTS)
+      fail($sformatf("%0d of %0d cells delivered", cells_out, PORTS));
+    ahb_read(ENABLE_ADDR, 1, 32'hff);
+    read_all_vtime();
+  endtask
+
+  task automatic test_enable_stop();
+    int port;
+    int dest;
+    longint write_end;
+    longint again_end;
+    bit [PORTS-1:0] off;
+    port = 5;
+    dest = (port + 3) % PORTS;
+    off = ~(PORTS'(1) << port);
+    trace_on = 1;
+    permutation_traffic(3);
+    egress_all(100);
+    tick(40);
+
+    // the last handshakes are sampled at E and E + 1
+    $display("enable_stop: input %0d disabled at full rate, in_valid held high", port);
+    write_end = enable_write(off);
+    measure(200);
+    $display("enable_stop: write ended at edge %0d, input %0d handed over its last cell at edge %0d", enable_edge, port, last_taken(port, write_end - 4, cycle));
+    expect_write_edge(write_end, off, "disable");
+    expect_valid(port, write_end - 2, cycle - 1, "disable");
+    expect_ready(port, write_end - 2, write_end, 1, "disable");
+    expect_ready(port, write_end + 1, cycle - 1, 0, "disable");
+    expect_taken(port, write_end - 1, write_end + 1, 1, "disable");
+    expect_taken(port, write_end + 2, cycle, 0, "disable");
+    expect_full_rate(dest, port, "disable");
+    expect_delivered(port, "disable");
+
+    $display("enable_stop: input %0d toggles in_valid with unknown data while disabled", port);
+    scramble[port] = 1'b1;
+    tick(30);
+    scramble[port] = 1'b0;
+    tick(4);
+    expect_taken(port, cycle - 33, cycle, 0, "scrambled");
+
+    $display("enable_stop: input %0d enabled again", port);
+    write_end = enable_write('1);
+    tick(12);
+    measure(200);
+    expect_write_edge(write_end, '1, "enable");
+    expect_ready(port, write_end - 2, write_end, 0, "enable");
+    expect_ready(port, write_end + 1, cycle - 1, 1, "enable");
+    expect_taken(port, write_end - 1, write_end + 1, 0, "enable");
+    expect_taken(port, write_end + 2, cycle, 1, "enable");
+    expect_full_rate(-1, -1, "enable");
+
+    // bit 0 for one cycle takes out the handshake at E + 2 alone
+    $display("enable_stop: input %0d disabled for one cycle by two writes back to back", port);
+    write_end = enable_write(off);
+    ahb_write(ENABLE_ADDR, 32'h0000_00ff);
+    tick(12);
+    expect_write_edge(write_end + 1, '1, "one cycle");
+    expect_ready(port, write_end - 2, write_end, 1, "one cycle");
+    expect_ready(port, write_end + 1, write_end + 1, 0, "one cycle");
+    expect_ready(port, write_end + 2, cycle - 1, 1, "one cycle");
+    expect_taken(port, write_end - 1, write_end + 1, 1, "one cycle");
+    expect_taken(port, write_end + 2, write_end + 2, 0, "one cycle");
+    expect_taken(port, write_end + 3, cycle, 1, "one cycle");
+
+    // enabled with no room, in_ready waits for the skid buffer
+    $display("enable_stop: input %0d enabled again with its skid buffer full", port);
+    egress_rate[dest] = 0;
+    tick(40);
+    expect_ready(port, cycle - 10, cycle - 1, 0, "full");
+    write_end = enable_write(off);
+    wait_ahb();
+    tick(4);
+    again_end = enable_write('1);
+    tick(12);
+    expect_write_edge(again_end, '1, "full");
+    expect_ready(port, write_end - 2, cycle - 1, 0, "full");
+    egress_rate[dest] = 100;
+    tick(40);
+    expect_taken(port, cycle - 10, cycle, 1, "full");
+
+    // input 2 offers single cells timed against the write that clears its bit
+    $display("enable_stop: input 2 hands over a cell at the write's edge E");
+    source_mode[2] = SOURCE_OFF;
+    tick(10);
+    if (holding[2])
+      fail("input 2 still offers a cell");
+    write_end = enable_write(~8'h04);
+    tick();
+    directed[2].push_back(3'd6);
+    tick(8);
+    expect_taken(2, write_end - 4, write_end - 1, 0, "meet at E");
+    expect_taken(2, write_end, write_end, 1, "meet at E");
+    expect_taken(2, write_end + 1, cycle, 0, "meet at E");
+    again_end = enable_write('1);
+    wait_ahb();
+    tick(2);
+    expect_write_edge(again_end, '1, "enabled again");
+
+    $display("enable_stop: input 2 hands over a cell at E + 1");
+    write_end = enable_write(~8'h04);
+    tick(2);
+    directed[2].push_back(3'd1);
+    tick(8);
+    expect_taken(2, write_end - 2, write_end, 0, "meet at E + 1");
+    expect_taken(2, write_end + 1, write_end + 1, 1, "meet at E + 1");
+    expect_taken(2, write_end + 2, cycle, 0, "meet at E + 1");
+    again_end = enable_write('1);
+    wait_ahb();
+    tick(2);
+    expect_write_edge(again_end, '1, "enabled again");
+
+    $display("enable_stop: input 2 offers a cell from cycle E + 1, taken after re-enable");
+    write_end = enable_write(~8'h04);
+    tick(3);
+    directed[2].push_back(3'd4);
+    tick(10);
+    expect_valid(2, write_end + 1, cycle - 1, "offer at E + 1");
+    expect_taken(2, write_end - 2, cycle, 0, "offer at E + 1");
+    again_end = enable_write('1);
+    tick(6);
+    expect_write_edge(again_end, '1, "offer at E + 1");
+    expect_taken(2, again_end - 2, again_end + 1, 0, "offer at E + 1");
+    expect_taken(2, again_end + 2, again_end + 2, 1, "offer at E + 1");
+    tick(20);
+    expect_delivered(2, "meet");
+
+    drain();
+    expect_delivered(port, "stop");
+    ahb_read(ENABLE_ADDR, 1, 32'hff);
+    read_all_vtime();
+  endtask
+
+  task automatic test_enable_reset();
+    longint write_end;
+    longint last;
+    trace_on = 1;
+    permutation_traffic(1);
+    egress_all(100);
+    tick(30);
+
+    $display("enable_reset: 3-cycle reset with inputs 1 and 6 disabled");
+    write_end = enable_write(8'hbd);
+    tick(20);
+    expect_write_edge(write_end, 8'hbd, "reset with bits low");
+    expect_taken(1, write_end + 2, cycle, 0, "reset with bits low");
+    expect_taken(6, write_end + 2, cycle, 0, "reset with bits low");
+    reset_pulse(3);
+    tick(12);
+    last = reset_last_edge;
+    if (last - reset_first_edge != 2)
+      fail($sformatf("reset ran from edge %0d to %0d, expected 3 edges", reset_first_edge, last));
+    for (int k = 0; k < PORTS; k++) begin
+      expect_ready(k, reset_first_edge, last, 0, "reset with bits low");
+      expect_ready(k, last + 1, cycle - 1, 1, "reset with bits low");
+      expect_valid(k, last + 1, last + 1, "reset with bits low");
+      expect_taken(k, last + 2, cycle, 1, "reset with bits low");
+    end
+    ahb_read(ENABLE_ADDR, 1, 32'hff);
+    wait_ahb();
+
+    // the write's address phase first goes out in cycle N + 1
+    $display("enable_reset: write presented in the first cycle after a 2-cycle reset");
+    reset_left = 2;
+    resets_applied++;
+    tick();
+    ahb_idle(2);
+    ahb_write(ENABLE_ADDR, 32'hffff_ff7e);
+    tick(16);
+    last = reset_last_edge;
+    if (last - reset_first_edge != 1)
+      fail($sformatf("reset ran from edge %0d to %0d, expected 2 edges", reset_first_edge, last));
+    expect_write_edge(last + 3, 8'h7e, "first cycle");
+    if (request_trace[last] || !request_trace[last + 1])
+      fail($sformatf("the write's address phase did not begin in cycle %0d", last + 1));
+    for (int k = 0; k < PORTS; k++) begin
+      expect_valid(k, last + 1, cycle - 1, "first cycle");
+      if (k == 0 || k == 7) begin
+        expect_ready(k, last + 1, last + 3, 1, "first cycle");
+        expect_ready(k, last + 4, cycle - 1, 0, "first cycle");
+        expect_taken(k, last + 2, last + 4, 1, "first cycle");
+        expect_taken(k, last + 5, cycle, 0, "first cycle");
+      end else begin
+        expect_ready(k, last + 1, cycle - 1, 1, "first cycle");
+        expect_taken(k, last + 2, cycle, 1, "first cycle");
+      end
+    end
+    ahb_read(ENABLE_ADDR, 1, 32'h7e);
+    wait_ahb();
+
+    $display("enable_reset: write whose data phase ends at the first reset edge");
+    write_end = enable_write(8'hf7);
+    tick();
+    reset_pulse(2);
+    tick(10);
+    last = reset_last_edge;
+    if (reset_first_edge != write_end)
+      fail($sformatf("reset began at edge %0d, not at the write's edge %0d", reset_first_edge, write_end));
+    for (int k = 0; k < PORTS; k++) begin
+      expect_ready(k, last + 1, cycle - 1, 1, "write ending in reset");
+      expect_taken(k, last + 2, cycle, 1, "write ending in reset");
+    end
+    ahb_read(ENABLE_ADDR, 1, 32'hff);
+    wait_ahb();
+
+    $display("enable_reset: write accepted at the first reset edge");
+    write_end = enable_write(8'hef);
+    reset_pulse(2);
+    tick(10);
+    last = reset_last_edge;
+    if (reset_first_edge != write_end - 1)
+      fail($sformatf("reset began at edge %0d, not at the write's address edge %0d", reset_first_edge, write_end - 1));
+    for (int k = 0; k < PORTS; k++) begin
+      expect_ready(k, last + 1, cycle - 1, 1, "write accepted in reset");
+      expect_taken(k, last + 2, cycle, 1, "write accepted in reset");
+    end
+    ahb_read(ENABLE_ADDR, 1, 32'hff);
+    wait_ahb();
+
+    drain();
+    read_all_vtime();
+  endtask
+
+  task automatic test_enable_random();
+    int phases;
+    int steps;
+    phases = 6;
+    steps = cycle_budget / phases / 40;
+    random_weights();
+    wait_ahb();
+    ahb_background = 1;
+    ahb_background_writes = 1;
+    for (int phase = 0; phase < phases; phase++) begin
+      random_traffic();
+      $display("enable_random: phase %0d of %0d", phase + 1, phases);
+      for (int n = 0; n < steps; n++) begin
+        tick(10 + random_below(60));
+        random_enable_op();
+      end
+      if (chance(40)) begin
+        int length;
+        length = 2 + random_below(3);
+        $display("enable_random: %0d-cycle reset at cycle %0d with INGRESS_ENABLE %02h", length, cycle, enable_now);
+        reset_pulse(length);
+      end
+    end
+
+    // every port on again before the drain
+    ahb_write(ENABLE_ADDR, 32'h0000_00ff);
+    wait_ahb();
+    drain();
+    ahb_read(ENABLE_ADDR, 1, 32'hff);
+    read_all_vtime();
+    $display("enable_random: %0d writes reached INGRESS_ENABLE", enable_writes);
+    if (enable_writes < phases * steps / 2)
+      fail($sformatf("only %0d writes reached INGRESS_ENABLE", enable_writes));
+  endtask
+
+
   // run
   initial begin : run
     clk = 1'b0;
@@ -1328,6 +1945,18 @@
     ahb_background_writes = 0;
     reads_checked = 0;
     writes_done = 0;
+    enable_now = '1;
+    enable_last = '1;
+    enable_next = '1;
+    data_live = 0;
+    enable_writes = 0;
+    enable_edge = -1;
+    enable_value = '1;
+    reset_first_edge = -1;
+    reset_last_edge = -1;
+    trace_on = 0;
+    idle_at_enable = 0;
+    scramble = '0;
     for (int i = 0; i < PORTS; i++) begin
       source_mode[i] = SOURCE_OFF;
       source_rate[i] = 0;
@@ -1387,6 +2016,10 @@
       "reset": test_reset();
       "wrap": test_wrap();
       "weight_zero": test_weight_zero();
+      "enable_register": test_enable_register();
+      "enable_stop": test_enable_stop();
+      "enable_reset": test_enable_reset();
+      "enable_random": test_enable_random();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
 
diff -ru a/tb/xbar_model.sv b/tb/xbar_model.sv
--- a/tb/xbar_model.sv
+++ b/tb/xbar_model.sv
@@ -11,6 +11,7 @@
   localparam int WEIGHT_RESET = 16;
   localparam int SKID_DEPTH = 2;
   localparam int OUTPUT_DEPTH = 2;
+  localparam bit [11:0] ENABLE_ADDR = 12'h120;
 
   typedef bit [CELL_BITS-1:0] cell_t;
   typedef bit [STAMP_BITS-1:0] stamp_t;
@@ -70,6 +71,7 @@
     stamp_t finish[PORTS][PORTS];
     weight_t weight[PORTS][PORTS];
     stamp_t vcopy[PORTS];
+    bit [PORTS-1:0] ingress_enable;
 
     // register port
     bit hreadyout;
@@ -135,6 +137,7 @@
         end
       end
       in_ready = '0;
+      ingress_enable = '1;
       dispatched = '0;
       hreadyout = 1'b0;
       hrdata = '0;
@@ -193,6 +196,8 @@
         return {22'b0, weight[addr[7:5]][addr[4:2]]};
       if (addr[11:5] == 7'b0001000)
         return {16'b0, vcopy[addr[4:2]]};
+      if (addr[11:2] == ENABLE_ADDR[11:2])
+        return {24'b0, ingress_enable};
       return '0;
     endfunction
 
@@ -205,6 +210,11 @@
         3'd1: lanes = addr[1] ? 4'b1100 : 4'b0011;
         default: lanes = 4'b1111;
       endcase
+      if (addr[11:2] == ENABLE_ADDR[11:2]) begin
+        if (lanes[0])
+          ingress_enable = data[PORTS-1:0];
+        return;
+      end
       if (addr[11:8] != 4'h0)
         return;
       source = addr[7:5];
@@ -403,7 +413,9 @@
             entry.dest = pins.in_dest[i*PORT_BITS +: PORT_BITS];
             skid[i].push_back(entry);
           end
-          in_ready[i] = skid[i].size() < SKID_DEPTH;
+          // Gate with the enable bit as it stood before this edge. A write
+          // that changes the bit at this edge reaches in_ready one edge later.
+          in_ready[i] = ingress_enable[i] && skid[i].size() < SKID_DEPTH;
         end
 
         // virtual time copies
