// Reset X propagation test

`timescale 1ns/1ps

module reset_xprop_tb;

    reg          core_clk = 1'b0;
    reg          axi_clk = 1'b0;
    reg          core_rst_n = 1'bx;
    reg          axi_rst_n = 1'bx;
    reg  [287:0] disp_uop;
    reg  [15:0]  ld_wake;
    reg  [141:0] ld_data;
    reg  [11:0]  s_axi_awaddr;
    reg          s_axi_awvalid;
    reg  [31:0]  s_axi_wdata;
    reg  [3:0]   s_axi_wstrb;
    reg          s_axi_wvalid;
    reg          s_axi_bready;
    reg  [11:0]  s_axi_araddr;
    reg          s_axi_arvalid;
    reg          s_axi_rready;
    reg          scan_en;
    reg  [6:0]   scan_in;
    wire [2:0]   disp_credit;
    wire [327:0] res_bus;
    wire         s_axi_awready;
    wire         s_axi_wready;
    wire [1:0]   s_axi_bresp;
    wire         s_axi_bvalid;
    wire         s_axi_arready;
    wire [31:0]  s_axi_rdata;
    wire [1:0]   s_axi_rresp;
    wire         s_axi_rvalid;
    wire [6:0]   scan_out;

    integer core_reset_cycles;
    integer axi_reset_cycles;
    integer core_unknown_cycles;
    integer axi_unknown_cycles;
    integer core_reset_edges = 0;
    integer axi_reset_edges = 0;

    issue_slice dut (
        .core_clk      (core_clk),
        .core_rst_n    (core_rst_n),
        .axi_clk       (axi_clk),
        .axi_rst_n     (axi_rst_n),
        .disp_uop      (disp_uop),
        .disp_credit   (disp_credit),
        .res_bus       (res_bus),
        .ld_wake       (ld_wake),
        .ld_data       (ld_data),
        .s_axi_awaddr  (s_axi_awaddr),
        .s_axi_awvalid (s_axi_awvalid),
        .s_axi_awready (s_axi_awready),
        .s_axi_wdata   (s_axi_wdata),
        .s_axi_wstrb   (s_axi_wstrb),
        .s_axi_wvalid  (s_axi_wvalid),
        .s_axi_wready  (s_axi_wready),
        .s_axi_bresp   (s_axi_bresp),
        .s_axi_bvalid  (s_axi_bvalid),
        .s_axi_bready  (s_axi_bready),
        .s_axi_araddr  (s_axi_araddr),
        .s_axi_arvalid (s_axi_arvalid),
        .s_axi_arready (s_axi_arready),
        .s_axi_rdata   (s_axi_rdata),
        .s_axi_rresp   (s_axi_rresp),
        .s_axi_rvalid  (s_axi_rvalid),
        .s_axi_rready  (s_axi_rready),
        .scan_en       (scan_en),
        .scan_in       (scan_in),
        .scan_out      (scan_out)
    );

    // Run both clocks with axi_clk rising on every second core_clk rising edge
    always #0.625 core_clk = ~core_clk;
    initial begin
        #0.625 axi_clk = 1'b1;
        forever #1.25 axi_clk = ~axi_clk;
    end

    // Count the rising edges that sample each reset asserted
    always @(posedge core_clk)
        if (core_rst_n === 1'b0)
            core_reset_edges = core_reset_edges + 1;
    always @(posedge axi_clk)
        if (axi_rst_n === 1'b0)
            axi_reset_edges = axi_reset_edges + 1;

    // Build an idle bundle whose ignored fields are unknown
    function automatic [287:0] idle_bundle();
        integer slot;
        begin
            idle_bundle = {288{1'bx}};
            for (slot = 0; slot < 4; slot = slot + 1) begin
                idle_bundle[72 * slot + 71] = 1'b0;
                idle_bundle[72 * slot + 69] = 1'b0;
            end
        end
    endfunction

    // Build idle load announcements whose tags are unknown
    function automatic [15:0] idle_announcements();
        idle_announcements = {1'b0, 7'bxxxxxxx, 1'b0, 7'bxxxxxxx};
    endfunction

    // Watch a group of outputs for 64 core cycles
    task automatic watch(input string group, output integer unknown_cycles);
        integer cycle;
        reg known;
        begin
            unknown_cycles = 0;
            for (cycle = 0; cycle < 64; cycle = cycle + 1) begin
                if (group == "core")
                    known = (^{disp_credit, res_bus}) !== 1'bx;
                else
                    known = (^{s_axi_awready, s_axi_wready, s_axi_bresp, s_axi_bvalid, s_axi_arready, s_axi_rdata,
                               s_axi_rresp, s_axi_rvalid}) !== 1'bx;
                if (!known) begin
                    if (unknown_cycles < 4)
                        $display("reset_xprop: unknown %s output %0d cycles after its ports opened: credit %b awready %b wready %b bvalid %b arready %b rvalid %b",
                                 group, cycle, disp_credit, s_axi_awready, s_axi_wready, s_axi_bvalid,
                                 s_axi_arready, s_axi_rvalid);
                    unknown_cycles = unknown_cycles + 1;
                end
                @(negedge core_clk);
            end
        end
    endtask

    initial begin
        if (!$value$plusargs("core_reset_cycles=%d", core_reset_cycles))
            core_reset_cycles = 4;
        if (!$value$plusargs("axi_reset_cycles=%d", axi_reset_cycles))
            axi_reset_cycles = 4;
        $display("reset_xprop: core reset %0d cycles, axi reset %0d cycles", core_reset_cycles, axi_reset_cycles);

        // Drive unknown dispatch and announcements, and idle AXI requests with unknown payloads
        // The slice ignores disp_uop and ld_wake until its ports open, and ld_data without an announcement.
        disp_uop = {288{1'bx}};
        ld_wake = 16'hxxxx;
        ld_data = {142{1'bx}};
        s_axi_awaddr = 12'hxxx;
        s_axi_awvalid = 1'b0;
        s_axi_wdata = 32'hxxxxxxxx;
        s_axi_wstrb = 4'hx;
        s_axi_wvalid = 1'b0;
        s_axi_bready = 1'b1;
        s_axi_araddr = 12'hxxx;
        s_axi_arvalid = 1'b0;
        s_axi_rready = 1'b1;
        scan_en = 1'b0;
        scan_in = 7'hxx;

        // Hold each reset for exactly its width in cycles of its own clock, then watch the outputs once the ports open
        // Each reset starts unknown, as at power-up. The core ports open in C4, sampled at the fifth falling edge
        // after release, and the AXI ports in the cycle from a1, sampled after the second falling axi_clk edge.
        // scan_out is left out, since with scan_en at 0 it shows the last flop of each chain, which may be a data
        // register without reset.
        fork
            begin
                @(negedge core_clk);
                if (core_reset_cycles > 0)
                    core_rst_n = 1'b0;
                repeat (core_reset_cycles) @(negedge core_clk);
                core_rst_n = 1'b1;
                repeat (5) @(negedge core_clk);
                disp_uop = idle_bundle();
                ld_wake = idle_announcements();
                watch("core", core_unknown_cycles);
            end
            begin
                @(negedge axi_clk);
                if (axi_reset_cycles > 0)
                    axi_rst_n = 1'b0;
                repeat (axi_reset_cycles) @(negedge axi_clk);
                axi_rst_n = 1'b1;
                repeat (2) @(negedge axi_clk);
                @(negedge core_clk);
                watch("axi", axi_unknown_cycles);
            end
        join

        $display("reset_xprop: resets sampled low at %0d core_clk and %0d axi_clk edges", core_reset_edges,
                 axi_reset_edges);
        if (core_reset_edges != core_reset_cycles || axi_reset_edges != axi_reset_cycles) begin
            $display("reset_xprop: FAIL, the resets were not held for exactly the cycles asked for");
            $error("reset width wrong");
            $finish;
        end
        if (core_unknown_cycles != 0 || axi_unknown_cycles != 0) begin
            $display("reset_xprop: FAIL, %0d of 64 core cycles and %0d of 64 AXI cycles had an unknown output",
                     core_unknown_cycles, axi_unknown_cycles);
            $error("unknown output after reset");
            $finish;
        end
        $display("reset_xprop: PASS, every output known for 64 cycles after its ports opened");
        $finish;
    end

endmodule
