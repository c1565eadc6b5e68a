// Issue lane

module issue_lane #(
    parameter QUEUE_ENTRIES = 28
) (
    input  wire         core_clk,
    input  wire         rst_n,

    input  wire         scan_en,
    // Leave scan_in unread, since the chain is stitched in layout
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         scan_out,

    input  wire         cfg_policy,

    input  wire         disp_valid,
    input  wire [70:0]  disp_uop,
    output wire         crd_valid,

    output wire         wake_valid,
    output wire [6:0]   wake_tag,
    input  wire [3:0]   wake_in_valid,
    input  wire [27:0]  wake_in_tag,

    input  wire         ld_resv_valid,
    input  wire [6:0]   ld_resv_tag,

    output reg          rd_valid,
    output reg          rd_load,
    output reg          rd_dest_valid,
    output reg  [6:0]   rd_dest_tag,
    output reg  [6:0]   rd_src1_tag,
    output reg  [6:0]   rd_src2_tag,
    output wire [45:0]  rd_payload,
    output wire [63:0]  rd_src1_data,
    output wire [63:0]  rd_src2_data,

    input  wire [3:0]   wb_valid,
    input  wire [27:0]  wb_tag,
    input  wire [255:0] wb_data,

    output wire         evt_issue
);

    // Tie off scan_out until layout stitches the chain
    assign scan_out = 1'b0;

    // Input registers
    reg          policy;
    reg          al_valid;
    reg  [70:0]  al_uop;
    reg  [3:0]   wake_prev_valid;
    reg  [27:0]  wake_prev_tag;
    reg          resv_valid;
    reg  [6:0]   resv_tag;
    reg  [3:0]   wb2_valid;
    wire [27:0]  wb2_tag;
    wire [255:0] wb2_data;

    always @(posedge core_clk) begin
        if (!rst_n) begin
            al_valid <= 1'b0;
            wake_prev_valid <= 4'd0;
            resv_valid <= 1'b0;
            wb2_valid <= 4'd0;
        end else begin
            al_valid <= disp_valid;
            wake_prev_valid <= wake_in_valid;
            resv_valid <= ld_resv_valid;
            wb2_valid <= wb_valid;
        end
    end

    always @(posedge core_clk) begin
        policy <= cfg_policy;
        al_uop <= disp_uop;
        wake_prev_tag <= wake_in_tag;
        resv_tag <= ld_resv_tag;
    end

    // Load the write ports only when valid
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_write_port
            wire        port_clk;
            reg  [6:0]  port_tag;
            reg  [63:0] port_data;

            clock_gate u_write_gate (
                .clk         (core_clk),
                .enable      (wb_valid[port]),
                .test_enable (scan_en),
                .gated_clk   (port_clk)
            );

            always @(posedge port_clk) begin
                port_tag <= wb_tag[7*port +: 7];
                port_data <= wb_data[64*port +: 64];
            end

            assign wb2_tag[7*port +: 7] = port_tag;
            assign wb2_data[64*port +: 64] = port_data;
        end
    endgenerate

    // Queue
    wire [4:0] al_index;
    wire       ra_valid;
    wire       ra_load;
    wire [4:0] ra_index;
    wire       ra_dest_valid;
    wire [6:0] ra_dest_tag;
    wire [6:0] ra_src1_tag;
    wire [6:0] ra_src2_tag;

    issue_queue #(
        .QUEUE_ENTRIES (QUEUE_ENTRIES)
    ) u_queue (
        .clk             (core_clk),
        .rst_n           (rst_n),
        .scan_en         (scan_en),
        .policy          (policy),
        .al_valid        (al_valid),
        .al_prio         (al_uop[70]),
        .al_dest_valid   (al_uop[69]),
        .al_dest_tag     (al_uop[68:62]),
        .al_src1_ready   (al_uop[61]),
        .al_src1_tag     (al_uop[60:54]),
        .al_src2_ready   (al_uop[53]),
        .al_src2_tag     (al_uop[52:46]),
        .al_index        (al_index),
        .wake_prev_valid (wake_prev_valid),
        .wake_prev_tag   (wake_prev_tag),
        .wake_in_valid   (wake_in_valid),
        .wake_in_tag     (wake_in_tag),
        .resv_valid      (resv_valid),
        .resv_tag        (resv_tag),
        .crd_valid       (crd_valid),
        .wake_valid      (wake_valid),
        .wake_tag        (wake_tag),
        .ra_valid        (ra_valid),
        .ra_load         (ra_load),
        .ra_index        (ra_index),
        .ra_dest_valid   (ra_dest_valid),
        .ra_dest_tag     (ra_dest_tag),
        .ra_src1_tag     (ra_src1_tag),
        .ra_src2_tag     (ra_src2_tag)
    );

    assign evt_issue = ra_valid;

    // Payload, written at AL and read at RA
    payload_ram u_payload (
        .clk          (core_clk),
        .read_enable  (ra_valid),
        .read_addr    (ra_index),
        .read_data    (rd_payload),
        .write_enable (al_valid),
        .write_addr   (al_index),
        .write_data   (al_uop[45:0])
    );

    // Arm the checks at the first reset
    // Simulation starts every register at random, so the checks wait for a reset to have acted.
    reg reset_seen = 1'b0;

    always @(posedge core_clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    // Check that a payload row is never written while it is read
    always @(posedge core_clk) begin
        if (reset_seen && rst_n && al_valid && ra_valid)
            assert (al_index != ra_index);
    end

    // Register file, read at RA and written at WB2
    lane_regfile u_regfile (
        .clk          (core_clk),
        .rst_n        (rst_n),
        .ra_valid     (ra_valid),
        .ra_src1_tag  (ra_src1_tag),
        .ra_src2_tag  (ra_src2_tag),
        .rd_src1_data (rd_src1_data),
        .rd_src2_data (rd_src2_data),
        .wb2_valid    (wb2_valid),
        .wb2_tag      (wb2_tag),
        .wb2_data     (wb2_data)
    );

    // RD registers
    always @(posedge core_clk) begin
        if (!rst_n) begin
            rd_valid <= 1'b0;
            rd_load <= 1'b0;
        end else begin
            rd_valid <= ra_valid;
            rd_load <= ra_load;
        end
    end

    always @(posedge core_clk) begin
        rd_dest_valid <= ra_dest_valid;
        rd_dest_tag <= ra_dest_tag;
        rd_src1_tag <= ra_src1_tag;
        rd_src2_tag <= ra_src2_tag;
    end

endmodule
