diff -ruN a/tb/slice_model.sv b/tb/slice_model.sv
--- a/tb/slice_model.sv
+++ b/tb/slice_model.sv
@@ -50,7 +50,24 @@
   localparam int COUNTER_STALL = 4;
   localparam int COUNTER_LOAD = 5;
   localparam int COUNTER_CYCLE = 7;
-  localparam bit [31:0] BLOCK_ID = 32'h5351_0101;
+
+  // BLOCK_ID
+  // The layout revision and the minor release come from the bench's own defines, not from the RTL's
+  // SLICE_REVISION and SLICE_MINOR, so that RTL built with a wrong field fails. The bench stops any run
+  // without both defines or with a pair that names no layout.
+`ifdef EXPECTED_REVISION
+  localparam int REVISION = `EXPECTED_REVISION;
+`else
+  localparam int REVISION = 0;
+`endif
+`ifdef EXPECTED_MINOR
+  localparam int MINOR = `EXPECTED_MINOR;
+`else
+  localparam int MINOR = 0;
+`endif
+  localparam bit [15:0] BLOCK_CODE = 16'h5351;
+  localparam bit [3:0] MAJOR = 4'd1;
+  localparam bit [31:0] BLOCK_ID = {BLOCK_CODE, 4'(REVISION), MAJOR, 8'(MINOR)};
   localparam int BLOCK_ID_WORD = 12;
 
   // Core reset tracking
diff -ruN a/tb/slice_tb.sv b/tb/slice_tb.sv
--- a/tb/slice_tb.sv
+++ b/tb/slice_tb.sv
@@ -932,8 +932,12 @@
       if (model.expected_rfree && s_axi_rresp === 2'd2 && s_axi_rdata === 32'd0) begin
         free_reads_error++;
       end else begin
-        if (s_axi_rdata !== model.expected_rdata)
+        if (s_axi_rdata !== model.expected_rdata) begin
+          if (model.expected_rdata == slice_model::BLOCK_ID)
+            $display("  BLOCK_ID read as %s, expected %s", block_id_text(s_axi_rdata),
+                     block_id_text(slice_model::BLOCK_ID));
           fail($sformatf("s_axi_rdata is %h, the model expects %h", s_axi_rdata, model.expected_rdata));
+        end
         if (model.expected_rvalid && s_axi_rresp !== model.expected_rresp)
           fail($sformatf("s_axi_rresp is %0d, the model expects %0d", s_axi_rresp, model.expected_rresp));
       end
@@ -3217,6 +3221,22 @@
   // ------------------------------------------------------------------
   // BLOCK_ID
 
+  // Name a layout revision by its letter
+  function automatic string revision_text(int revision);
+    if (revision == 10)
+      return "A";
+    if (revision == 11)
+      return "B";
+    if (revision == 12)
+      return "C";
+    return $sformatf("%0h (not A, B or C)", revision);
+  endfunction
+
+  function automatic string block_id_text(bit [31:0] value);
+    return $sformatf("block code %h, revision %s, major %0d, minor %0d", value[31:16], revision_text(value[15:12]),
+                     value[11:8], value[7:0]);
+  endfunction
+
   function automatic void expect_block_id(string what, axi_transfer x);
     expect_value({what, ", response"}, x.resp, 0);
     expect_data(what, x.read_data, slice_model::BLOCK_ID);
@@ -3266,8 +3286,10 @@
     watchdog_cycles = 9000;
     power_on();
 
-    $display("BLOCK_ID after power-on");
+    $display("BLOCK_ID after power-on, expecting %h for revision %s, minor %0d", slice_model::BLOCK_ID,
+             revision_text(slice_model::REVISION), slice_model::MINOR);
     read_register(ADDR_BLOCK_ID, data, resp);
+    $display("BLOCK_ID reads %h: %s", data, block_id_text(data));
     expect_value("BLOCK_ID after power-on, response", resp, 0);
     expect_data("BLOCK_ID after power-on", data, slice_model::BLOCK_ID);
 
@@ -3376,6 +3398,10 @@
     end
 
     $display("BLOCK_ID read against a write of another register at one edge");
+
+    // Start from the complement of BLOCK_ID's low bits, so that every write changes its register
+    write_register(ADDR_LANE_DISABLE, ~slice_model::BLOCK_ID[3:0]);
+    write_register(ADDR_SELECT_POLICY, !slice_model::BLOCK_ID[0]);
     for (int i = 0; i < 4; i++) begin
       bit [11:0] addr;
       addr = (i == 0) ? ADDR_LANE_DISABLE : (i == 1) ? ADDR_SELECT_POLICY : (i == 2) ? ADDR_CYCLE_COUNT :
@@ -3389,8 +3415,8 @@
       expect_handshake(r, edge_number, 0);
       expect_block_id("BLOCK_ID read at another register's write", r);
     end
-    disable_value = 4'h1;
-    policy_value = 1;
+    disable_value = slice_model::BLOCK_ID[3:0];
+    policy_value = slice_model::BLOCK_ID[0];
     expect_config("after writes of BLOCK_ID's value", disable_value, policy_value);
 
     $display("addresses around BLOCK_ID");
@@ -4543,6 +4569,20 @@
     monitor_edge = -1;
     void'($urandom(seed));
     $display("test %s, seed %0d, core clock period %0.3f ns", test_name, seed, period_ns);
+
+    // Stop a run whose bench defines name no layout
+`ifndef EXPECTED_REVISION
+    fail("the design description gives the bench no EXPECTED_REVISION");
+`endif
+`ifndef EXPECTED_MINOR
+    fail("the design description gives the bench no EXPECTED_MINOR");
+`endif
+    if (!(slice_model::REVISION == 10 && slice_model::MINOR == 2) &&
+        !(slice_model::REVISION == 11 && slice_model::MINOR == 2) &&
+        !(slice_model::REVISION == 12 && slice_model::MINOR == 3))
+      fail({$sformatf("expected layout revision %0d with minor %0d is none of A (10, 2), B (11, 2) or C (12, 3)",
+                      slice_model::REVISION, slice_model::MINOR),
+            ", see the bench's EXPECTED_REVISION and EXPECTED_MINOR"});
     if (violation != "")
       $display("the stimulus breaks the %s rule on purpose", violation);
     bench_running = 1;
