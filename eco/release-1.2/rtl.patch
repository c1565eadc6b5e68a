diff -ruN a/rtl/axi_regs.v b/rtl/axi_regs.v
--- a/rtl/axi_regs.v
+++ b/rtl/axi_regs.v
@@ -45,18 +45,20 @@
         end
     endfunction
 
-    // Block code and release of BLOCK_ID
+    // Block code, layout revision and release of BLOCK_ID
     localparam [15:0] BLOCK_CODE = 16'h5351;
-    wire [7:0]  release_major;
+    wire [3:0]  release_revision;
+    wire [3:0]  release_major;
     wire [7:0]  release_minor;
     wire [31:0] block_id;
 
     release_id u_release_id (
-        .major (release_major),
-        .minor (release_minor)
+        .revision (release_revision),
+        .major    (release_major),
+        .minor    (release_minor)
     );
 
-    assign block_id = {BLOCK_CODE, release_major, release_minor};
+    assign block_id = {BLOCK_CODE, release_revision, release_major, release_minor};
 
     // Hold the write address
     reg        aw_full;
diff -ruN a/rtl/release_id.v b/rtl/release_id.v
--- a/rtl/release_id.v
+++ b/rtl/release_id.v
@@ -1,29 +1,35 @@
 // Release fields of BLOCK_ID
-// One tie cell a bit, kept through synthesis and layout under the names u_major_N and
-// u_minor_N, so that a metal-only change can find each bit and join its net to a spare
-// tie cell of the other value. Major release 1, minor release 1.
 
 module release_id (
-    output wire [7:0] major,
+    output wire [3:0] revision,
+    output wire [3:0] major,
     output wire [7:0] minor
 );
 
-    TIEHIx1_ASAP7_75t_R u_major_0 (.H(major[0]));
-    TIELOx1_ASAP7_75t_R u_major_1 (.L(major[1]));
-    TIELOx1_ASAP7_75t_R u_major_2 (.L(major[2]));
-    TIELOx1_ASAP7_75t_R u_major_3 (.L(major[3]));
-    TIELOx1_ASAP7_75t_R u_major_4 (.L(major[4]));
-    TIELOx1_ASAP7_75t_R u_major_5 (.L(major[5]));
-    TIELOx1_ASAP7_75t_R u_major_6 (.L(major[6]));
-    TIELOx1_ASAP7_75t_R u_major_7 (.L(major[7]));
-
-    TIEHIx1_ASAP7_75t_R u_minor_0 (.H(minor[0]));
-    TIELOx1_ASAP7_75t_R u_minor_1 (.L(minor[1]));
-    TIELOx1_ASAP7_75t_R u_minor_2 (.L(minor[2]));
-    TIELOx1_ASAP7_75t_R u_minor_3 (.L(minor[3]));
-    TIELOx1_ASAP7_75t_R u_minor_4 (.L(minor[4]));
-    TIELOx1_ASAP7_75t_R u_minor_5 (.L(minor[5]));
-    TIELOx1_ASAP7_75t_R u_minor_6 (.L(minor[6]));
-    TIELOx1_ASAP7_75t_R u_minor_7 (.L(minor[7]));
+    // Layout revision and the release that made it, both from the design description
+    localparam [3:0] REVISION = `SLICE_REVISION;
+    localparam [3:0] MAJOR = 4'd1;
+    localparam [7:0] MINOR = `SLICE_MINOR;
+    localparam [15:0] FIELDS = {REVISION, MAJOR, MINOR};
+
+    wire [15:0] bits;
+
+    // Tie each bit with a cell of its own
+    // A metal-only change finds a bit by its tie cell and moves the bit's loads to a spare tie cell of the
+    // other value, so synthesis must keep one cell a bit.
+    genvar index;
+    generate
+        for (index = 0; index < 16; index = index + 1) begin : g_bit
+            if (FIELDS[index]) begin : g_high
+                TIEHIx1_ASAP7_75t_R u_tie (.H(bits[index]));
+            end else begin : g_low
+                TIELOx1_ASAP7_75t_R u_tie (.L(bits[index]));
+            end
+        end
+    endgenerate
+
+    assign revision = bits[15:12];
+    assign major = bits[11:8];
+    assign minor = bits[7:0];
 
 endmodule
diff -ruN a/designs/exec_unit.json b/designs/exec_unit.json
--- a/designs/exec_unit.json
+++ b/designs/exec_unit.json
@@ -7,6 +7,10 @@
     "rtl/exec_unit.v"
   ],
   "inc": [],
+  "defines": {
+    "SLICE_REVISION": "10",
+    "SLICE_MINOR": "2"
+  },
   "clocks": [
     {
       "port": "core_clk",
@@ -33,6 +37,7 @@
       "rtl/dispatch_buffer.v",
       "rtl/steering.v",
       "rtl/event_counters.v",
+      "rtl/release_id.v",
       "rtl/axi_regs.v",
       "rtl/issue_slice.v",
       "tb/slice_model.sv",
@@ -40,6 +45,10 @@
     ],
     "inc": [],
     "data": [],
+    "defines": {
+      "EXPECTED_REVISION": "10",
+      "EXPECTED_MINOR": "2"
+    },
     "seconds": 10,
     "plusargs": [
       "+test=workload +seed=1",
diff -ruN a/designs/exec_unit_870.json b/designs/exec_unit_870.json
--- a/designs/exec_unit_870.json
+++ b/designs/exec_unit_870.json
@@ -0,0 +1,87 @@
+{
+  "top": "exec_unit",
+  "files": [
+    "rtl/clock_gate.v",
+    "rtl/alu.v",
+    "rtl/operand_select.v",
+    "rtl/exec_unit.v"
+  ],
+  "inc": [],
+  "defines": {
+    "SLICE_REVISION": "12",
+    "SLICE_MINOR": "3"
+  },
+  "clocks": [
+    {
+      "port": "core_clk",
+      "period_ns": 1.15,
+      "target_ns": 1.15
+    }
+  ],
+  "reset": {
+    "port": "rst_n",
+    "active": "low",
+    "sync": true
+  },
+  "bench": {
+    "top": "slice_tb",
+    "files": [
+      "rtl/reset_sync.v",
+      "rtl/regfile_copy.v",
+      "rtl/payload_ram.v",
+      "rtl/live_value_table.v",
+      "rtl/lane_regfile.v",
+      "rtl/issue_queue.v",
+      "rtl/issue_lane.v",
+      "rtl/ready_table.v",
+      "rtl/dispatch_buffer.v",
+      "rtl/steering.v",
+      "rtl/event_counters.v",
+      "rtl/release_id.v",
+      "rtl/axi_regs.v",
+      "rtl/issue_slice.v",
+      "tb/slice_model.sv",
+      "tb/slice_tb.sv"
+    ],
+    "inc": [],
+    "data": [],
+    "defines": {
+      "EXPECTED_REVISION": "12",
+      "EXPECTED_MINOR": "3"
+    },
+    "seconds": 10,
+    "plusargs": [
+      "+test=workload +seed=1",
+      "+test=chains +seed=1",
+      "+test=loads +seed=1",
+      "+test=queue +seed=1",
+      "+test=lanes +seed=1",
+      "+test=axi +seed=1",
+      "+test=core_reset +seed=1",
+      "+test=axi_reset +seed=1",
+      "+test=random +seed=1",
+      "+test=random +seed=2",
+      "+test=random +seed=3",
+      "+test=random +seed=4"
+    ],
+    "instance": "dut.u_exec"
+  },
+  "spec": "doc/interface.rst",
+  "model": "tb/slice_model.sv",
+  "macros": [],
+  "platform": "asap7",
+  "flow": {
+    "config": "flow/exec_unit.tcl",
+    "sdc": [
+      "eco/constraints_870/exec_unit.func.sdc"
+    ]
+  },
+  "goal": {
+    "figure": null,
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
+}
diff -ruN a/designs/issue_lane.json b/designs/issue_lane.json
--- a/designs/issue_lane.json
+++ b/designs/issue_lane.json
@@ -10,6 +10,10 @@
     "rtl/issue_lane.v"
   ],
   "inc": [],
+  "defines": {
+    "SLICE_REVISION": "10",
+    "SLICE_MINOR": "2"
+  },
   "clocks": [
     {
       "port": "core_clk",
@@ -33,6 +37,7 @@
       "rtl/dispatch_buffer.v",
       "rtl/steering.v",
       "rtl/event_counters.v",
+      "rtl/release_id.v",
       "rtl/axi_regs.v",
       "rtl/issue_slice.v",
       "tb/slice_model.sv",
@@ -40,6 +45,10 @@
     ],
     "inc": [],
     "data": [],
+    "defines": {
+      "EXPECTED_REVISION": "10",
+      "EXPECTED_MINOR": "2"
+    },
     "seconds": 10,
     "plusargs": [
       "+test=workload +seed=1",
diff -ruN a/designs/issue_lane_870.json b/designs/issue_lane_870.json
--- a/designs/issue_lane_870.json
+++ b/designs/issue_lane_870.json
@@ -0,0 +1,90 @@
+{
+  "top": "issue_lane",
+  "files": [
+    "rtl/clock_gate.v",
+    "rtl/regfile_copy.v",
+    "rtl/payload_ram.v",
+    "rtl/live_value_table.v",
+    "rtl/lane_regfile.v",
+    "rtl/issue_queue.v",
+    "rtl/issue_lane.v"
+  ],
+  "inc": [],
+  "defines": {
+    "SLICE_REVISION": "12",
+    "SLICE_MINOR": "3"
+  },
+  "clocks": [
+    {
+      "port": "core_clk",
+      "period_ns": 1.15,
+      "target_ns": 1.15
+    }
+  ],
+  "reset": {
+    "port": "rst_n",
+    "active": "low",
+    "sync": true
+  },
+  "bench": {
+    "top": "slice_tb",
+    "files": [
+      "rtl/reset_sync.v",
+      "rtl/alu.v",
+      "rtl/operand_select.v",
+      "rtl/exec_unit.v",
+      "rtl/ready_table.v",
+      "rtl/dispatch_buffer.v",
+      "rtl/steering.v",
+      "rtl/event_counters.v",
+      "rtl/release_id.v",
+      "rtl/axi_regs.v",
+      "rtl/issue_slice.v",
+      "tb/slice_model.sv",
+      "tb/slice_tb.sv"
+    ],
+    "inc": [],
+    "data": [],
+    "defines": {
+      "EXPECTED_REVISION": "12",
+      "EXPECTED_MINOR": "3"
+    },
+    "seconds": 10,
+    "plusargs": [
+      "+test=workload +seed=1",
+      "+test=chains +seed=1",
+      "+test=loads +seed=1",
+      "+test=queue +seed=1",
+      "+test=lanes +seed=1",
+      "+test=axi +seed=1",
+      "+test=core_reset +seed=1",
+      "+test=axi_reset +seed=1",
+      "+test=random +seed=1",
+      "+test=random +seed=2",
+      "+test=random +seed=3",
+      "+test=random +seed=4"
+    ],
+    "instance": "dut.u_lane0"
+  },
+  "spec": "doc/interface.rst",
+  "model": "tb/slice_model.sv",
+  "macros": [
+    "fakeregfile_128x64",
+    "fakeregfile_32x46"
+  ],
+  "platform": "asap7",
+  "flow": {
+    "config": "flow/issue_lane.tcl",
+    "sdc": [
+      "eco/constraints_870/issue_lane.func.sdc"
+    ]
+  },
+  "goal": {
+    "figure": null,
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
+}
diff -ruN a/designs/issue_slice.json b/designs/issue_slice.json
--- a/designs/issue_slice.json
+++ b/designs/issue_slice.json
@@ -21,6 +21,10 @@
     "rtl/issue_slice.v"
   ],
   "inc": [],
+  "defines": {
+    "SLICE_REVISION": "10",
+    "SLICE_MINOR": "2"
+  },
   "clocks": [
     {
       "port": "core_clk",
@@ -53,6 +57,10 @@
     ],
     "inc": [],
     "data": [],
+    "defines": {
+      "EXPECTED_REVISION": "10",
+      "EXPECTED_MINOR": "2"
+    },
     "seconds": 10,
     "plusargs": [
       "+test=workload +seed=1",
diff -ruN a/designs/issue_slice_833.json b/designs/issue_slice_833.json
--- a/designs/issue_slice_833.json
+++ b/designs/issue_slice_833.json
@@ -0,0 +1,103 @@
+{
+  "top": "issue_slice",
+  "files": [
+    "rtl/clock_gate.v",
+    "rtl/reset_sync.v",
+    "rtl/regfile_copy.v",
+    "rtl/payload_ram.v",
+    "rtl/live_value_table.v",
+    "rtl/lane_regfile.v",
+    "rtl/issue_queue.v",
+    "rtl/issue_lane.v",
+    "rtl/alu.v",
+    "rtl/operand_select.v",
+    "rtl/exec_unit.v",
+    "rtl/ready_table.v",
+    "rtl/dispatch_buffer.v",
+    "rtl/steering.v",
+    "rtl/event_counters.v",
+    "rtl/release_id.v",
+    "rtl/axi_regs.v",
+    "rtl/issue_slice.v"
+  ],
+  "inc": [],
+  "defines": {
+    "SLICE_REVISION": "11",
+    "SLICE_MINOR": "2"
+  },
+  "clocks": [
+    {
+      "port": "core_clk",
+      "period_ns": 1.2,
+      "target_ns": 1.2
+    },
+    {
+      "port": "axi_clk",
+      "period_ns": 2.4,
+      "target_ns": 2.4
+    }
+  ],
+  "reset": {
+    "port": "core_rst_n",
+    "active": "low",
+    "sync": false
+  },
+  "more_resets": [
+    {
+      "port": "axi_rst_n",
+      "active": "low",
+      "sync": false
+    }
+  ],
+  "bench": {
+    "top": "slice_tb",
+    "files": [
+      "tb/slice_model.sv",
+      "tb/slice_tb.sv"
+    ],
+    "inc": [],
+    "data": [],
+    "defines": {
+      "EXPECTED_REVISION": "11",
+      "EXPECTED_MINOR": "2"
+    },
+    "seconds": 10,
+    "plusargs": [
+      "+test=workload +seed=1",
+      "+test=chains +seed=1",
+      "+test=loads +seed=1",
+      "+test=queue +seed=1",
+      "+test=lanes +seed=1",
+      "+test=axi +seed=1",
+      "+test=core_reset +seed=1",
+      "+test=axi_reset +seed=1",
+      "+test=random +seed=1 +seeds=4",
+      "+test=boot +seed=1",
+      "+test=reuse +seed=1",
+      "+test=block_id +seed=1"
+    ]
+  },
+  "spec": "doc/interface.rst",
+  "model": "tb/slice_model.sv",
+  "macros": [
+    "fakeregfile_128x64",
+    "fakeregfile_32x46",
+    "issue_lane",
+    "exec_unit"
+  ],
+  "platform": "asap7",
+  "flow": {
+    "config": "flow/issue_slice.tcl",
+    "sdc": [
+      "constraints/issue_slice.func.sdc"
+    ]
+  },
+  "goal": {
+    "figure": "bench_uops_per_kcycle",
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
+}
diff -ruN a/designs/issue_slice_870.json b/designs/issue_slice_870.json
--- a/designs/issue_slice_870.json
+++ b/designs/issue_slice_870.json
@@ -0,0 +1,103 @@
+{
+  "top": "issue_slice",
+  "files": [
+    "rtl/clock_gate.v",
+    "rtl/reset_sync.v",
+    "rtl/regfile_copy.v",
+    "rtl/payload_ram.v",
+    "rtl/live_value_table.v",
+    "rtl/lane_regfile.v",
+    "rtl/issue_queue.v",
+    "rtl/issue_lane.v",
+    "rtl/alu.v",
+    "rtl/operand_select.v",
+    "rtl/exec_unit.v",
+    "rtl/ready_table.v",
+    "rtl/dispatch_buffer.v",
+    "rtl/steering.v",
+    "rtl/event_counters.v",
+    "rtl/release_id.v",
+    "rtl/axi_regs.v",
+    "rtl/issue_slice.v"
+  ],
+  "inc": [],
+  "defines": {
+    "SLICE_REVISION": "12",
+    "SLICE_MINOR": "3"
+  },
+  "clocks": [
+    {
+      "port": "core_clk",
+      "period_ns": 1.15,
+      "target_ns": 1.15
+    },
+    {
+      "port": "axi_clk",
+      "period_ns": 2.3,
+      "target_ns": 2.3
+    }
+  ],
+  "reset": {
+    "port": "core_rst_n",
+    "active": "low",
+    "sync": false
+  },
+  "more_resets": [
+    {
+      "port": "axi_rst_n",
+      "active": "low",
+      "sync": false
+    }
+  ],
+  "bench": {
+    "top": "slice_tb",
+    "files": [
+      "tb/slice_model.sv",
+      "tb/slice_tb.sv"
+    ],
+    "inc": [],
+    "data": [],
+    "defines": {
+      "EXPECTED_REVISION": "12",
+      "EXPECTED_MINOR": "3"
+    },
+    "seconds": 10,
+    "plusargs": [
+      "+test=workload +seed=1",
+      "+test=chains +seed=1",
+      "+test=loads +seed=1",
+      "+test=queue +seed=1",
+      "+test=lanes +seed=1",
+      "+test=axi +seed=1",
+      "+test=core_reset +seed=1",
+      "+test=axi_reset +seed=1",
+      "+test=random +seed=1 +seeds=4",
+      "+test=boot +seed=1",
+      "+test=reuse +seed=1",
+      "+test=block_id +seed=1"
+    ]
+  },
+  "spec": "doc/interface.rst",
+  "model": "tb/slice_model.sv",
+  "macros": [
+    "fakeregfile_128x64",
+    "fakeregfile_32x46",
+    "issue_lane",
+    "exec_unit"
+  ],
+  "platform": "asap7",
+  "flow": {
+    "config": "flow/issue_slice.tcl",
+    "sdc": [
+      "eco/constraints_870/issue_slice.func.sdc"
+    ]
+  },
+  "goal": {
+    "figure": "bench_uops_per_kcycle",
+    "claimed": null
+  },
+  "lineage": {
+    "kind": "own",
+    "documents": []
+  }
+}
