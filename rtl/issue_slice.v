// Integer issue slice

module issue_slice (
    input  wire         core_clk,
    input  wire         core_rst_n,
    input  wire         axi_clk,
    input  wire         axi_rst_n,

    input  wire [287:0] disp_uop,
    output reg  [2:0]   disp_credit,
    output reg  [327:0] res_bus,
    input  wire [15:0]  ld_wake,
    input  wire [141:0] ld_data,

    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output wire         s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output wire         s_axi_rvalid,
    input  wire         s_axi_rready,

    input  wire         scan_en,
    // Leave the top's own chain inputs unread, since those chains are stitched in layout
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire [6:0]   scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire [6:0]   scan_out
);

    genvar k;

    // Reset synchronizers
    wire core_rst_sync_n;
    wire axi_rst_sync_n;

    reset_sync u_core_reset_sync (
        .clk         (core_clk),
        .reset_in_n  (core_rst_n),
        .reset_out_n (core_rst_sync_n)
    );

    reset_sync u_axi_reset_sync (
        .clk         (axi_clk),
        .reset_in_n  (axi_rst_n),
        .reset_out_n (axi_rst_sync_n)
    );

    // Open the ports two cycles after reset, in C4
    reg  [2:0] startup;
    wire       port_open;
    wire       initial_credit;

    always @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
            startup <= 3'd0;
        end else if (startup != 3'd7) begin
            startup <= startup + 3'd1;
        end
    end

    // Close at once on a reset, so that counter accesses fail before the counters clear
    assign port_open = core_rst_sync_n & (startup >= 3'd3);
    assign initial_credit = startup >= 3'd2 && startup <= 3'd5;

    // Core copies of the configuration
    wire [3:0] lane_disable_axi;
    wire       select_policy_axi;
    reg  [3:0] lane_disable;
    reg        select_policy;

    always @(posedge core_clk) begin
        lane_disable <= lane_disable_axi;
        select_policy <= select_policy_axi;
    end

    // Tag hub
    // Keep these nets free of logic, since they close the one-cycle wakeup loop between the lanes
    wire [3:0]  wake_valid;
    wire [27:0] wake_tag;

    // Dispatch buffer and ready table
    wire [55:0]   lookup_tag;
    wire [7:0]    lookup_ready;
    wire [3:0]    clear_valid;
    wire [27:0]   clear_tag;
    wire [2:0]    steer_count;
    wire [283:0]  bank_uop;
    wire [1:0]    head_bank;
    wire [4:0]    occupancy;

    dispatch_buffer u_dispatch_buffer (
        .core_clk     (core_clk),
        .rst_n        (core_rst_sync_n),
        .scan_en      (scan_en),
        .port_open    (port_open),
        .disp_uop     (disp_uop),
        .wake_valid   (wake_valid),
        .wake_tag     (wake_tag),
        .lookup_tag   (lookup_tag),
        .lookup_ready (lookup_ready),
        .clear_valid  (clear_valid),
        .clear_tag    (clear_tag),
        .steer_count  (steer_count),
        .bank_uop     (bank_uop),
        .head_bank    (head_bank),
        .occupancy    (occupancy)
    );

    ready_table u_ready_table (
        .core_clk     (core_clk),
        .rst_n        (core_rst_sync_n),
        .wake_valid   (wake_valid),
        .wake_tag     (wake_tag),
        .clear_valid  (clear_valid),
        .clear_tag    (clear_tag),
        .lookup_tag   (lookup_tag),
        .lookup_ready (lookup_ready)
    );

    // Steering
    wire [3:0]   crd_valid;
    wire [3:0]   lane_valid;
    wire [283:0] lane_uop;
    wire         stall;

    steering u_steering (
        .core_clk     (core_clk),
        .rst_n        (core_rst_sync_n),
        .lane_disable (lane_disable),
        .crd_valid    (crd_valid),
        .bank_uop     (bank_uop),
        .head_bank    (head_bank),
        .occupancy    (occupancy),
        .lane_valid   (lane_valid),
        .lane_uop     (lane_uop),
        .steer_count  (steer_count),
        .stall        (stall)
    );

    // Return the initial credits, then the micro-ops steered
    always @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
            disp_credit <= 3'd0;
        end else if (initial_credit) begin
            disp_credit <= 3'd4;
        end else begin
            disp_credit <= steer_count;
        end
    end

    // Register the load announcements
    reg  [1:0]  load_valid;
    reg  [13:0] load_tag;

    always @(posedge core_clk) begin
        if (!core_rst_sync_n) begin
            load_valid <= 2'b0;
        end else begin
            load_valid <= {ld_wake[15], ld_wake[7]} & {2{port_open}};
        end
    end

    always @(posedge core_clk) begin
        load_tag <= {ld_wake[14:8], ld_wake[6:0]};
    end

    // Lanes
    wire [3:0]   evt_issue;
    wire [3:0]   rd_valid;
    wire [1:0]   rd_load;
    wire [3:0]   rd_dest_valid;
    wire [27:0]  rd_dest_tag;
    wire [27:0]  rd_src1_tag;
    wire [27:0]  rd_src2_tag;
    wire [183:0] rd_payload;
    wire [255:0] rd_src1_data;
    wire [255:0] rd_src2_data;
    wire [15:0]   wb_valid;
    wire [111:0]  wb_tag;
    wire [1023:0] wb_data;

    issue_lane u_lane0 (
        .core_clk      (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[0]),
        .scan_out      (scan_out[0]),
        .cfg_policy    (select_policy),
        .disp_valid    (lane_valid[0]),
        .disp_uop      (lane_uop[70:0]),
        .crd_valid     (crd_valid[0]),
        .wake_valid    (wake_valid[0]),
        .wake_tag      (wake_tag[6:0]),
        .wake_in_valid (wake_valid),
        .wake_in_tag   (wake_tag),
        .ld_resv_valid (1'b0),
        .ld_resv_tag   (7'd0),
        .rd_valid      (rd_valid[0]),
        // Leave rd_load open, since lanes 0 and 1 never hold a load reservation
        /* verilator lint_off PINCONNECTEMPTY */
        .rd_load       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .rd_dest_valid (rd_dest_valid[0]),
        .rd_dest_tag   (rd_dest_tag[6:0]),
        .rd_src1_tag   (rd_src1_tag[6:0]),
        .rd_src2_tag   (rd_src2_tag[6:0]),
        .rd_payload    (rd_payload[45:0]),
        .rd_src1_data  (rd_src1_data[63:0]),
        .rd_src2_data  (rd_src2_data[63:0]),
        .wb_valid      (wb_valid[3:0]),
        .wb_tag        (wb_tag[27:0]),
        .wb_data       (wb_data[255:0]),
        .evt_issue     (evt_issue[0])
    );

    issue_lane u_lane1 (
        .core_clk      (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[1]),
        .scan_out      (scan_out[1]),
        .cfg_policy    (select_policy),
        .disp_valid    (lane_valid[1]),
        .disp_uop      (lane_uop[141:71]),
        .crd_valid     (crd_valid[1]),
        .wake_valid    (wake_valid[1]),
        .wake_tag      (wake_tag[13:7]),
        .wake_in_valid (wake_valid),
        .wake_in_tag   (wake_tag),
        .ld_resv_valid (1'b0),
        .ld_resv_tag   (7'd0),
        .rd_valid      (rd_valid[1]),
        /* verilator lint_off PINCONNECTEMPTY */
        .rd_load       (),
        /* verilator lint_on PINCONNECTEMPTY */
        .rd_dest_valid (rd_dest_valid[1]),
        .rd_dest_tag   (rd_dest_tag[13:7]),
        .rd_src1_tag   (rd_src1_tag[13:7]),
        .rd_src2_tag   (rd_src2_tag[13:7]),
        .rd_payload    (rd_payload[91:46]),
        .rd_src1_data  (rd_src1_data[127:64]),
        .rd_src2_data  (rd_src2_data[127:64]),
        .wb_valid      (wb_valid[7:4]),
        .wb_tag        (wb_tag[55:28]),
        .wb_data       (wb_data[511:256]),
        .evt_issue     (evt_issue[1])
    );

    issue_lane u_lane2 (
        .core_clk      (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[2]),
        .scan_out      (scan_out[2]),
        .cfg_policy    (select_policy),
        .disp_valid    (lane_valid[2]),
        .disp_uop      (lane_uop[212:142]),
        .crd_valid     (crd_valid[2]),
        .wake_valid    (wake_valid[2]),
        .wake_tag      (wake_tag[20:14]),
        .wake_in_valid (wake_valid),
        .wake_in_tag   (wake_tag),
        .ld_resv_valid (load_valid[0]),
        .ld_resv_tag   (load_tag[6:0]),
        .rd_valid      (rd_valid[2]),
        .rd_load       (rd_load[0]),
        .rd_dest_valid (rd_dest_valid[2]),
        .rd_dest_tag   (rd_dest_tag[20:14]),
        .rd_src1_tag   (rd_src1_tag[20:14]),
        .rd_src2_tag   (rd_src2_tag[20:14]),
        .rd_payload    (rd_payload[137:92]),
        .rd_src1_data  (rd_src1_data[191:128]),
        .rd_src2_data  (rd_src2_data[191:128]),
        .wb_valid      (wb_valid[11:8]),
        .wb_tag        (wb_tag[83:56]),
        .wb_data       (wb_data[767:512]),
        .evt_issue     (evt_issue[2])
    );

    issue_lane u_lane3 (
        .core_clk      (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[3]),
        .scan_out      (scan_out[3]),
        .cfg_policy    (select_policy),
        .disp_valid    (lane_valid[3]),
        .disp_uop      (lane_uop[283:213]),
        .crd_valid     (crd_valid[3]),
        .wake_valid    (wake_valid[3]),
        .wake_tag      (wake_tag[27:21]),
        .wake_in_valid (wake_valid),
        .wake_in_tag   (wake_tag),
        .ld_resv_valid (load_valid[1]),
        .ld_resv_tag   (load_tag[13:7]),
        .rd_valid      (rd_valid[3]),
        .rd_load       (rd_load[1]),
        .rd_dest_valid (rd_dest_valid[3]),
        .rd_dest_tag   (rd_dest_tag[27:21]),
        .rd_src1_tag   (rd_src1_tag[27:21]),
        .rd_src2_tag   (rd_src2_tag[27:21]),
        .rd_payload    (rd_payload[183:138]),
        .rd_src1_data  (rd_src1_data[255:192]),
        .rd_src2_data  (rd_src2_data[255:192]),
        .wb_valid      (wb_valid[15:12]),
        .wb_tag        (wb_tag[111:84]),
        .wb_data       (wb_data[1023:768]),
        .evt_issue     (evt_issue[3])
    );

    // Execution partition
    wire [327:0] res_word;

    exec_unit u_exec (
        .core_clk      (core_clk),
        .rst_n         (core_rst_sync_n),
        .scan_en       (scan_en),
        .scan_in       (scan_in[4]),
        .scan_out      (scan_out[4]),
        .rd_valid      (rd_valid),
        .rd_load       (rd_load),
        .rd_dest_valid (rd_dest_valid),
        .rd_dest_tag   (rd_dest_tag),
        .rd_src1_tag   (rd_src1_tag),
        .rd_src2_tag   (rd_src2_tag),
        .rd_payload    (rd_payload),
        .rd_src1_data  (rd_src1_data),
        .rd_src2_data  (rd_src2_data),
        .ld_data       (ld_data),
        .wb_valid      (wb_valid),
        .wb_tag        (wb_tag),
        .wb_data       (wb_data),
        .res_word      (res_word)
    );

    // Zero each result word without a valid micro-op
    wire [327:0] res_masked;

    generate
        for (k = 0; k < 4; k = k + 1) begin : g_result
            wire keep;

            assign keep = core_rst_sync_n & res_word[82*k+81];
            assign res_masked[82*k+81:82*k] = res_word[82*k+81:82*k] & {82{keep}};
        end
    endgenerate

    always @(posedge core_clk) begin
        res_bus <= res_masked;
    end

    // Event counters
    wire [255:0] counter_value;
    wire         counter_write;
    wire [2:0]   counter_index;
    wire [31:0]  counter_data;
    wire [3:0]   counter_byte_enable;

    event_counters u_event_counters (
        .core_clk          (core_clk),
        .rst_n             (core_rst_sync_n),
        .issue_event       (evt_issue),
        .stall_event       (stall),
        .load_event        (load_valid),
        .write_strobe      (counter_write),
        .write_index       (counter_index),
        .write_data        (counter_data),
        .write_byte_enable (counter_byte_enable),
        .count             (counter_value)
    );

    // AXI4-Lite registers
    axi_regs u_axi_regs (
        .axi_clk             (axi_clk),
        .rst_n               (axi_rst_sync_n),
        .scan_en             (scan_en),
        .s_axi_awaddr        (s_axi_awaddr),
        .s_axi_awvalid       (s_axi_awvalid),
        .s_axi_awready       (s_axi_awready),
        .s_axi_wdata         (s_axi_wdata),
        .s_axi_wstrb         (s_axi_wstrb),
        .s_axi_wvalid        (s_axi_wvalid),
        .s_axi_wready        (s_axi_wready),
        .s_axi_bresp         (s_axi_bresp),
        .s_axi_bvalid        (s_axi_bvalid),
        .s_axi_bready        (s_axi_bready),
        .s_axi_araddr        (s_axi_araddr),
        .s_axi_arvalid       (s_axi_arvalid),
        .s_axi_arready       (s_axi_arready),
        .s_axi_rdata         (s_axi_rdata),
        .s_axi_rresp         (s_axi_rresp),
        .s_axi_rvalid        (s_axi_rvalid),
        .s_axi_rready        (s_axi_rready),
        .core_open           (port_open),
        .counter_value       (counter_value),
        .lane_disable        (lane_disable_axi),
        .select_policy       (select_policy_axi),
        .counter_write       (counter_write),
        .counter_index       (counter_index),
        .counter_data        (counter_data),
        .counter_byte_enable (counter_byte_enable)
    );

    // Tie off the top's own chains, which are stitched in layout
    assign scan_out[6:5] = 2'b0;

endmodule
