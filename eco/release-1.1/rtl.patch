diff -ruN a/designs/issue_slice.json b/designs/issue_slice.json
--- a/designs/issue_slice.json
+++ b/designs/issue_slice.json
@@ -16,6 +16,7 @@
     "rtl/dispatch_buffer.v",
     "rtl/steering.v",
     "rtl/event_counters.v",
+    "rtl/release_id.v",
     "rtl/axi_regs.v",
     "rtl/issue_slice.v"
   ],
diff -ruN a/rtl/axi_regs.v b/rtl/axi_regs.v
--- a/rtl/axi_regs.v
+++ b/rtl/axi_regs.v
@@ -36,14 +36,28 @@
 );
 
     // Accept word addresses of the register map only
+    // Word 12 is BLOCK_ID, which reads its fixed value and ignores writes.
     function mapped;
         input [11:0] address;
         begin
             mapped = address[1:0] == 2'b0 && address[11:6] == 6'b0 &&
-                     (address[5:2] < 4'd2 || address[5] != address[4]);
+                     (address[5:2] < 4'd2 || address[5] != address[4] || address[5:2] == 4'd12);
         end
     endfunction
 
+    // Block code and release of BLOCK_ID
+    localparam [15:0] BLOCK_CODE = 16'h5351;
+    wire [7:0]  release_major;
+    wire [7:0]  release_minor;
+    wire [31:0] block_id;
+
+    release_id u_release_id (
+        .major (release_major),
+        .minor (release_minor)
+    );
+
+    assign block_id = {BLOCK_CODE, release_major, release_minor};
+
     // Hold the write address
     reg        aw_full;
     reg  [3:0] aw_word;
@@ -153,7 +167,8 @@
     assign read_counter = read_word[3] ^ read_word[2];
     assign read_ok = mapped(s_axi_araddr) & (~read_counter | core_open);
     assign read_count = counter_value[32*{read_word[3], read_word[1:0]}+:32];
-    assign read_value = read_counter ? read_count : read_word[0] ? {31'b0, select_policy} : {28'b0, lane_disable};
+    assign read_value = read_counter ? read_count : read_word[3] ? block_id :
+                        read_word[0] ? {31'b0, select_policy} : {28'b0, lane_disable};
 
     clock_gate u_read_data_gate (
         .clk         (axi_clk),
diff -ruN a/rtl/release_id.v b/rtl/release_id.v
--- a/rtl/release_id.v
+++ b/rtl/release_id.v
@@ -0,0 +1,29 @@
+// Release fields of BLOCK_ID
+// One tie cell a bit, kept through synthesis and layout under the names u_major_N and
+// u_minor_N, so that a metal-only change can find each bit and join its net to a spare
+// tie cell of the other value. Major release 1, minor release 1.
+
+module release_id (
+    output wire [7:0] major,
+    output wire [7:0] minor
+);
+
+    TIEHIx1_ASAP7_75t_R u_major_0 (.H(major[0]));
+    TIELOx1_ASAP7_75t_R u_major_1 (.L(major[1]));
+    TIELOx1_ASAP7_75t_R u_major_2 (.L(major[2]));
+    TIELOx1_ASAP7_75t_R u_major_3 (.L(major[3]));
+    TIELOx1_ASAP7_75t_R u_major_4 (.L(major[4]));
+    TIELOx1_ASAP7_75t_R u_major_5 (.L(major[5]));
+    TIELOx1_ASAP7_75t_R u_major_6 (.L(major[6]));
+    TIELOx1_ASAP7_75t_R u_major_7 (.L(major[7]));
+
+    TIEHIx1_ASAP7_75t_R u_minor_0 (.H(minor[0]));
+    TIELOx1_ASAP7_75t_R u_minor_1 (.L(minor[1]));
+    TIELOx1_ASAP7_75t_R u_minor_2 (.L(minor[2]));
+    TIELOx1_ASAP7_75t_R u_minor_3 (.L(minor[3]));
+    TIELOx1_ASAP7_75t_R u_minor_4 (.L(minor[4]));
+    TIELOx1_ASAP7_75t_R u_minor_5 (.L(minor[5]));
+    TIELOx1_ASAP7_75t_R u_minor_6 (.L(minor[6]));
+    TIELOx1_ASAP7_75t_R u_minor_7 (.L(minor[7]));
+
+endmodule
