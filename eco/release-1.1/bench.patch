diff -ruN a/designs/issue_slice.json b/designs/issue_slice.json
--- a/designs/issue_slice.json
+++ b/designs/issue_slice.json
@@ -63,10 +63,10 @@
       "+test=axi +seed=1",
       "+test=core_reset +seed=1",
       "+test=axi_reset +seed=1",
-      "+test=random +seed=1 +seeds=2",
-      "+test=random +seed=3 +seeds=2",
+      "+test=random +seed=1 +seeds=4",
       "+test=boot +seed=1",
-      "+test=reuse +seed=1"
+      "+test=reuse +seed=1",
+      "+test=block_id +seed=1"
     ]
   },
   "spec": "doc/interface.rst",
diff -ruN a/tb/slice_model.sv b/tb/slice_model.sv
--- a/tb/slice_model.sv
+++ b/tb/slice_model.sv
@@ -50,6 +50,8 @@
   localparam int COUNTER_STALL = 4;
   localparam int COUNTER_LOAD = 5;
   localparam int COUNTER_CYCLE = 7;
+  localparam bit [31:0] BLOCK_ID = 32'h5351_0101;
+  localparam int BLOCK_ID_WORD = 12;
 
   // Core reset tracking
   int  cycle;
@@ -384,7 +386,7 @@
     word = addr[11:2];
     if (addr[1:0] != 0)
       return 0;
-    return word == 0 || word == 1 || (word >= 4 && word <= 11);
+    return word == 0 || word == 1 || (word >= 4 && word <= 11) || word == BLOCK_ID_WORD;
   endfunction
 
   static function bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strobe);
@@ -849,6 +851,8 @@
         else
           r_resp = 2;
         r_free = (state == ACCESS_FREE);
+      end else if (araddr[11:2] == BLOCK_ID_WORD) begin
+        r_data = BLOCK_ID;
       end else if (araddr[11:2] == 0) begin
         r_data = {28'd0, lane_disable};
       end else begin
@@ -891,7 +895,7 @@
       end else if (aw_addr[11:2] == 0) begin
         if (w_strobe[0])
           lane_disable = w_data[3:0];
-      end else begin
+      end else if (aw_addr[11:2] == 1) begin
         if (w_strobe[0])
           select_policy = w_data[0];
       end
diff -ruN a/tb/slice_tb.sv b/tb/slice_tb.sv
--- a/tb/slice_tb.sv
+++ b/tb/slice_tb.sv
@@ -81,6 +81,7 @@
   localparam bit [11:0] ADDR_STALL_COUNT = 12'h020;
   localparam bit [11:0] ADDR_LOAD_COUNT = 12'h024;
   localparam bit [11:0] ADDR_CYCLE_COUNT = 12'h02C;
+  localparam bit [11:0] ADDR_BLOCK_ID = 12'h030;
 
   // Tag states
   localparam int TAG_FREE = 0;
@@ -691,8 +692,10 @@
     int        age;
     int        response_wait;
     int        addr_edge;
+    int        data_edge;
     int        done_edge;
     int        not_before;
+    int        data_not_before;
   endclass
 
   axi_transfer write_queue[$];
@@ -776,8 +779,10 @@
         write_now.addr_done = 1;
         write_now.addr_edge = cycle;
       end
-      if (driven_wvalid && seen_wready)
+      if (driven_wvalid && seen_wready) begin
         write_now.data_done = 1;
+        write_now.data_edge = cycle;
+      end
       if (driven_bready && seen_bvalid) begin
         write_now.done = 1;
         write_now.resp = seen_bresp;
@@ -822,7 +827,7 @@
     rready = 0;
     if (write_now != null) begin
       awvalid = !write_now.addr_done && write_now.age >= write_now.addr_delay && cycle >= write_now.not_before;
-      wvalid = !write_now.data_done && write_now.age >= write_now.data_delay && cycle >= write_now.not_before;
+      wvalid = !write_now.data_done && write_now.age >= write_now.data_delay && cycle >= write_now.data_not_before;
       if (write_now.addr_done && write_now.data_done) begin
         if (s_axi_bvalid) begin
           bready = write_now.response_wait >= write_now.response_delay;
@@ -1537,9 +1542,29 @@
     axi_transfer x;
     x = axi_write(addr, data, strobe);
     x.not_before = edge_number - 2;
+    x.data_not_before = edge_number - 2;
+    return x;
+  endfunction
+
+  // Write whose address and data handshakes fall at two chosen edges
+  function automatic axi_transfer axi_write_split(bit [11:0] addr, bit [31:0] data, bit [3:0] strobe,
+                                                  int address_edge, int data_edge);
+    axi_transfer x;
+    x = axi_write(addr, data, strobe);
+    x.not_before = address_edge - 2;
+    x.data_not_before = data_edge - 2;
     return x;
   endfunction
 
+  // First AXI edge at least the given number of cycles ahead
+  function automatic int axi_edge_ahead(int cycles);
+    int edge_number;
+    edge_number = cycle + cycles;
+    if (edge_number % 2 != 0)
+      edge_number++;
+    return edge_number;
+  endfunction
+
   function automatic void expect_handshake(axi_transfer x, int edge_number, bit [1:0] resp);
     if (x.addr_edge != edge_number)
       fail($sformatf("AXI handshake at edge %0d, expected edge %0d", x.addr_edge, edge_number));
@@ -3068,7 +3093,7 @@
     end
 
     $display("unmapped addresses");
-    unmapped = '{12'h008, 12'h00C, 12'h030, 12'h034, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
+    unmapped = '{12'h008, 12'h00C, 12'h038, 12'h034, 12'h100, 12'h7FC, 12'h800, 12'hFFC};
     foreach (unmapped[i]) begin
       read_register(unmapped[i], data, resp);
       expect_value($sformatf("read response at %h", unmapped[i]), resp, 2);
@@ -3190,6 +3215,254 @@
   endtask
 
   // ------------------------------------------------------------------
+  // BLOCK_ID
+
+  function automatic void expect_block_id(string what, axi_transfer x);
+    expect_value({what, ", response"}, x.resp, 0);
+    expect_data(what, x.read_data, slice_model::BLOCK_ID);
+  endfunction
+
+  // Compare both configuration registers with the values last written
+  task automatic expect_config(string what, bit [3:0] lane_disable, bit policy);
+    bit [31:0] data;
+    bit [1:0] resp;
+    read_register(ADDR_LANE_DISABLE, data, resp);
+    expect_value({"LANE_DISABLE ", what}, data, lane_disable);
+    read_register(ADDR_SELECT_POLICY, data, resp);
+    expect_value({"SELECT_POLICY ", what}, data, policy);
+  endtask
+
+  // Write BLOCK_ID so that the write takes effect at the given edge: both handshakes there, the
+  // address four cycles ahead or the data four cycles ahead
+  function automatic axi_transfer block_id_write_at(int edge_number, int split, bit [31:0] data, bit [3:0] strobe);
+    if (split == 1)
+      return axi_write_split(ADDR_BLOCK_ID, data, strobe, edge_number - 4, edge_number);
+    if (split == 2)
+      return axi_write_split(ADDR_BLOCK_ID, data, strobe, edge_number, edge_number - 4);
+    return axi_write_at(ADDR_BLOCK_ID, data, edge_number, strobe);
+  endfunction
+
+  function automatic void expect_write_edge(axi_transfer x, int edge_number, int split);
+    expect_value("write address handshake", x.addr_edge, (split == 1) ? edge_number - 4 : edge_number);
+    expect_value("write data handshake", x.data_edge, (split == 2) ? edge_number - 4 : edge_number);
+    expect_value("write response", x.resp, 0);
+  endfunction
+
+  task automatic test_block_id();
+    bit [31:0] data;
+    bit [1:0] resp;
+    bit [31:0] values[8];
+    bit [11:0] neighbours[12];
+    bit [3:0] disable_value;
+    bit policy_value;
+    int release_edge;
+    int low_edge;
+    int edge_number;
+    int start_cycle;
+    axi_transfer w;
+    axi_transfer r;
+    axi_transfer reads[$];
+    axi_transfer writes[$];
+    watchdog_cycles = 9000;
+    power_on();
+
+    $display("BLOCK_ID after power-on");
+    read_register(ADDR_BLOCK_ID, data, resp);
+    expect_value("BLOCK_ID after power-on, response", resp, 0);
+    expect_data("BLOCK_ID after power-on", data, slice_model::BLOCK_ID);
+
+    // Start the workload's traffic
+    setup_constants();
+    set_tags(0, 32);
+    generator_workload = 1;
+    generator_slots = 4;
+    generator_percent_send = 100;
+    generator_percent_gap = 0;
+    generator_percent_load = 0;
+    generator_percent_dependent = 70;
+    generator_percent_dest_invalid = 3;
+    generator_percent_prio = 20;
+    generator_on = 1;
+    ticks(150);
+
+    $display("BLOCK_ID reads under the workload");
+    window_words = 0;
+    window_open = 1;
+    start_cycle = cycle;
+    for (int i = 0; i < 24; i++) begin
+      r = axi_read(ADDR_BLOCK_ID, $urandom % 3, $urandom % 4);
+      if (i % 3 == 0)
+        void'(axi_read(ADDR_ISSUE_COUNT + 4 * ($urandom % 8)));
+      wait_axi(r);
+      expect_block_id("BLOCK_ID under the workload", r);
+    end
+    wait_axi_idle();
+    window_open = 0;
+    $display("%0d result words in the %0d cycles of the reads", window_words, cycle - start_cycle);
+
+    // Go on with loads
+    generator_workload = 0;
+    generator_percent_gap = 10;
+    generator_percent_load = 10;
+    generator_percent_dependent = 60;
+    lsu_random = 1;
+    lsu_percent = 60;
+    for (int i = 0; i < 8; i++) begin
+      r = axi_read(ADDR_BLOCK_ID, 0, $urandom % 3);
+      wait_axi(r);
+      expect_block_id("BLOCK_ID during traffic with loads", r);
+      ticks($urandom % 20);
+    end
+
+    // Check that writes leave BLOCK_ID, the configuration and the counters as they were. The
+    // model checks every counter read.
+    $display("BLOCK_ID writes with every data pattern and byte strobe");
+    values = '{32'h0, 32'hFFFF_FFFF, ~slice_model::BLOCK_ID, slice_model::BLOCK_ID, 32'h0000_0009,
+               32'h0000_0006, 32'hA5A5_5A5A, 32'h0};
+    values[7] = $urandom;
+    for (int round = 0; round < 2; round++) begin
+      disable_value = round ? 4'h9 : 4'h6;
+      policy_value = !round;
+      write_register(ADDR_LANE_DISABLE, disable_value);
+      write_register(ADDR_SELECT_POLICY, policy_value);
+      foreach (values[k]) begin
+        w = axi_write(ADDR_BLOCK_ID, values[k]);
+        wait_axi(w);
+        expect_value("BLOCK_ID write response, full strobes", w.resp, 0);
+      end
+      expect_config("after full BLOCK_ID writes", disable_value, policy_value);
+      for (int strobe = 0; strobe < 16; strobe++) begin
+        w = axi_write(ADDR_BLOCK_ID, values[(strobe + round) % 8], strobe, (strobe % 3 == 1) ? 2 : 0,
+                      (strobe % 3 == 2) ? 2 : 0, strobe % 4);
+        wait_axi(w);
+        expect_value($sformatf("BLOCK_ID write response, strobes %h", strobe), w.resp, 0);
+        r = axi_read(ADDR_BLOCK_ID);
+        wait_axi(r);
+        expect_block_id($sformatf("BLOCK_ID after a write with strobes %h", strobe), r);
+        if (strobe % 4 == 3)
+          expect_config("after partial BLOCK_ID writes", disable_value, policy_value);
+      end
+      read_counters();
+    end
+
+    $display("BLOCK_ID read and write at one edge");
+    for (int i = 0; i < 6; i++) begin
+      wait_axi_idle();
+      edge_number = axi_edge_ahead(8);
+      w = block_id_write_at(edge_number, i % 3, values[i], (i < 3) ? 4'hF : 4'($urandom));
+      r = axi_read_at(ADDR_BLOCK_ID, edge_number);
+      wait_axi_idle();
+      expect_write_edge(w, edge_number, i % 3);
+      expect_value("BLOCK_ID read at the write's edge, handshake", r.addr_edge, edge_number);
+      expect_block_id("BLOCK_ID read at the write's edge", r);
+    end
+
+    $display("BLOCK_ID write against a read of another register at one edge");
+    for (int i = 0; i < 12; i++) begin
+      bit [11:0] addr;
+      addr = (i % 4 == 0) ? ADDR_LANE_DISABLE : (i % 4 == 1) ? ADDR_SELECT_POLICY :
+             (i % 4 == 2) ? ADDR_CYCLE_COUNT : ADDR_ISSUE_COUNT + 4 * ($urandom % 7);
+      wait_axi_idle();
+      edge_number = axi_edge_ahead(8);
+      w = block_id_write_at(edge_number, i % 3, values[(i + 1) % 8], 4'hF);
+      r = axi_read_at(addr, edge_number);
+      wait_axi_idle();
+      expect_write_edge(w, edge_number, i % 3);
+      expect_handshake(r, edge_number, 0);
+      if (i % 4 == 0)
+        expect_value("LANE_DISABLE read at a BLOCK_ID write's edge", r.read_data, disable_value);
+      if (i % 4 == 1)
+        expect_value("SELECT_POLICY read at a BLOCK_ID write's edge", r.read_data, policy_value);
+    end
+
+    $display("BLOCK_ID read against a write of another register at one edge");
+    for (int i = 0; i < 4; i++) begin
+      bit [11:0] addr;
+      addr = (i == 0) ? ADDR_LANE_DISABLE : (i == 1) ? ADDR_SELECT_POLICY : (i == 2) ? ADDR_CYCLE_COUNT :
+             ADDR_STALL_COUNT;
+      wait_axi_idle();
+      edge_number = axi_edge_ahead(8);
+      w = axi_write_at(addr, slice_model::BLOCK_ID, edge_number);
+      r = axi_read_at(ADDR_BLOCK_ID, edge_number);
+      wait_axi_idle();
+      expect_handshake(w, edge_number, 0);
+      expect_handshake(r, edge_number, 0);
+      expect_block_id("BLOCK_ID read at another register's write", r);
+    end
+    disable_value = 4'h1;
+    policy_value = 1;
+    expect_config("after writes of BLOCK_ID's value", disable_value, policy_value);
+
+    $display("addresses around BLOCK_ID");
+    neighbours = '{12'h031, 12'h032, 12'h033, 12'h034, 12'h038, 12'h03C, 12'h070, 12'h0B0, 12'h130, 12'h230,
+                   12'h430, 12'h830};
+    foreach (neighbours[i]) begin
+      read_register(neighbours[i], data, resp);
+      expect_value($sformatf("read response at %h", neighbours[i]), resp, 2);
+      expect_value($sformatf("read data at %h", neighbours[i]), data, 0);
+      w = axi_write(neighbours[i], 32'hFFFF_FFFF);
+      wait_axi(w);
+      expect_value($sformatf("write response at %h", neighbours[i]), w.resp, 2);
+    end
+    expect_config("after writes around BLOCK_ID", disable_value, policy_value);
+    read_counters();
+
+    $display("BLOCK_ID after an AXI reset");
+    write_register(ADDR_LANE_DISABLE, 0);
+    write_register(ADDR_SELECT_POLICY, 0);
+    axi_reset(4, release_edge);
+    r = axi_read_at(ADDR_BLOCK_ID, release_edge + 2);
+    w = axi_write_at(ADDR_BLOCK_ID, 32'h0, release_edge + 2, 4'hF);
+    wait_axi_idle();
+    expect_handshake(r, release_edge + 4, 0);
+    expect_handshake(w, release_edge + 4, 0);
+    expect_block_id("BLOCK_ID at the first edge after an AXI reset", r);
+    read_register(ADDR_BLOCK_ID, data, resp);
+    expect_data("BLOCK_ID after a write at the first edge", data, slice_model::BLOCK_ID);
+
+    // Read and write BLOCK_ID every four cycles from a core reset's assertion to past edge 8
+    $display("BLOCK_ID through a core reset");
+    wait_axi_idle();
+    generator_on = 0;
+    lsu_random = 0;
+    while ((cycle + 1) % 2 != 0)
+      tick();
+    low_edge = cycle + 5;
+    reads.delete();
+    writes.delete();
+    for (int k = 0; k < 9; k++) begin
+      reads.push_back(axi_read_at(ADDR_BLOCK_ID, low_edge + 4 * k));
+      writes.push_back(axi_write_at(ADDR_BLOCK_ID, values[k % 8], low_edge + 4 * k, 4'($urandom)));
+    end
+    ticks(4);
+    if (cycle + 1 != low_edge)
+      fail("bench reset timing");
+    core_reset(12, 0);
+    queue_tags(generator_constant_first, generator_constant_count);
+    queue_tags(0, 32);
+    wait_axi_idle();
+    foreach (reads[k]) begin
+      expect_handshake(reads[k], low_edge + 4 * k, 0);
+      expect_block_id($sformatf("BLOCK_ID %0d cycles after the core reset's assertion", 4 * k), reads[k]);
+      expect_handshake(writes[k], low_edge + 4 * k, 0);
+    end
+    wait_sent();
+    drain();
+
+    // Restart traffic after the reset
+    lsu_random = 1;
+    generator_on = 1;
+    for (int i = 0; i < 8; i++) begin
+      r = axi_read(ADDR_BLOCK_ID, 0, $urandom % 3);
+      wait_axi(r);
+      expect_block_id("BLOCK_ID during traffic after the core reset", r);
+      ticks($urandom % 20);
+    end
+    read_counters();
+    generator_on = 0;
+  endtask
+
+  // ------------------------------------------------------------------
   // Core reset alone
 
   // Queue constant writes without waiting for them
@@ -4143,6 +4416,7 @@
       "boot": test_boot();
       "reuse": test_reuse();
       "policy": test_policy();
+      "block_id": test_block_id();
       default: fail($sformatf("unknown test %s", test_name));
     endcase
     finish_run();
