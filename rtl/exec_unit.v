// Execution partition

module exec_unit (
    input  wire         core_clk,
    input  wire         rst_n,

    input  wire         scan_en,
    // Leave scan_in unread, since the chain is stitched in layout
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         scan_in,
    /* verilator lint_on UNUSEDSIGNAL */
    output wire         scan_out,

    input  wire [3:0]   rd_valid,
    input  wire [1:0]   rd_load,
    input  wire [3:0]   rd_dest_valid,
    input  wire [27:0]  rd_dest_tag,
    input  wire [27:0]  rd_src1_tag,
    input  wire [27:0]  rd_src2_tag,
    input  wire [183:0] rd_payload,
    input  wire [255:0] rd_src1_data,
    input  wire [255:0] rd_src2_data,

    input  wire [141:0] ld_data,

    output wire [15:0]   wb_valid,
    output wire [111:0]  wb_tag,
    output wire [1023:0] wb_data,
    output wire [327:0] res_word
);

    assign scan_out = 1'b0;

    // EX stage control
    reg  [3:0]   ex_valid;
    reg  [3:0]   ex_wb_valid;
    reg  [1:0]   ex_load;
    reg  [3:0]   ex_dest_valid;
    reg  [27:0]  ex_tag;

    // EX stage operands, one group per lane
    wire [71:0]  ex_op;
    wire [79:0]  ex_imm;
    wire [31:0]  ex_rob;
    wire [255:0] ex_a;
    wire [255:0] ex_b;
    wire [255:0] alu_result;
    wire [3:0]   alu_taken;

    // R0 and the history
    reg  [3:0]   r0_valid;
    reg  [3:0]   r0_wb_valid;
    reg  [31:0]  r0_rob;
    reg  [3:0]   r0_dest_valid;
    reg  [27:0]  r0_tag;
    reg  [255:0] r0_data;
    reg  [3:0]   r0_taken;
    reg  [3:0]   h1_valid;
    reg  [27:0]  h1_tag;
    reg  [255:0] h1_data;
    reg  [3:0]   h2_valid;
    reg  [27:0]  h2_tag;
    reg  [255:0] h2_data;

    // Register the EX stage control
    always @(posedge core_clk) begin
        if (!rst_n) begin
            ex_valid <= 4'd0;
            ex_wb_valid <= 4'd0;
            ex_load <= 2'd0;
        end else begin
            ex_valid <= rd_valid;
            ex_wb_valid <= (rd_valid & rd_dest_valid) | {rd_load, 2'b00};
            ex_load <= rd_load;
        end
    end

    always @(posedge core_clk) begin
        ex_dest_valid <= rd_dest_valid;
        ex_tag <= rd_dest_tag;
    end

    genvar k;
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane
            wire [3:0]  hit_a;
            wire [3:0]  hit_b;
            wire [63:0] read_a;
            wire [63:0] read_b;
            wire        operand_clk;
            reg  [4:0]  select_a;
            reg  [4:0]  select_b;
            reg  [63:0] value_a;
            reg  [63:0] value_b;
            reg  [17:0] op;
            reg  [19:0] imm;
            reg  [7:0]  rob;
            reg  [63:0] operand_a;
            reg  [63:0] operand_b;
            integer     slot;

            // Select the RD operands
            operand_select u_src1 (
                .src_tag  (rd_src1_tag[7*k +: 7]),
                .src_data (rd_src1_data[64*k +: 64]),
                .ex_valid (ex_wb_valid),
                .ex_tag   (ex_tag),
                .r0_valid (r0_wb_valid),
                .r0_tag   (r0_tag),
                .r0_data  (r0_data),
                .h1_valid (h1_valid),
                .h1_tag   (h1_tag),
                .h1_data  (h1_data),
                .h2_valid (h2_valid),
                .h2_tag   (h2_tag),
                .h2_data  (h2_data),
                .ex_hit   (hit_a),
                .operand  (read_a)
            );

            operand_select u_src2 (
                .src_tag  (rd_src2_tag[7*k +: 7]),
                .src_data (rd_src2_data[64*k +: 64]),
                .ex_valid (ex_wb_valid),
                .ex_tag   (ex_tag),
                .r0_valid (r0_wb_valid),
                .r0_tag   (r0_tag),
                .r0_data  (r0_data),
                .h1_valid (h1_valid),
                .h1_tag   (h1_tag),
                .h1_data  (h1_data),
                .h2_valid (h2_valid),
                .h2_tag   (h2_tag),
                .h2_data  (h2_data),
                .ex_hit   (hit_b),
                .operand  (read_b)
            );

            // Load the operand registers only for a micro-op
            clock_gate u_operand_gate (
                .clk         (core_clk),
                .enable      (rd_valid[k]),
                .test_enable (scan_en),
                .gated_clk   (operand_clk)
            );

            // Register R0 selects for producers now in EX, else the RD value
            always @(posedge operand_clk) begin
                select_a <= {~|hit_a, hit_a};
                select_b <= {~|hit_b, hit_b};
                value_a <= read_a;
                value_b <= read_b;
                op <= rd_payload[46*k+28 +: 18];
                imm <= rd_payload[46*k+8 +: 20];
                rob <= rd_payload[46*k +: 8];
            end

            // Take the selected R0 slot in EX
            // Select bit 4 takes the RD value, and the selects are one-hot.
            always @* begin
                operand_a = {64{select_a[4]}} & value_a;
                operand_b = {64{select_b[4]}} & value_b;
                for (slot = 0; slot < 4; slot = slot + 1) begin
                    operand_a = operand_a | ({64{select_a[slot]}} & r0_data[64*slot +: 64]);
                    operand_b = operand_b | ({64{select_b[slot]}} & r0_data[64*slot +: 64]);
                end
            end

            assign ex_a[64*k +: 64] = operand_a;
            assign ex_b[64*k +: 64] = operand_b;
            assign ex_op[18*k +: 18] = op;
            assign ex_imm[20*k +: 20] = imm;
            assign ex_rob[8*k +: 8] = rob;
        end
    endgenerate

    // Execute
    alu u_alu0 (
        .op     (ex_op[17:0]),
        .imm    (ex_imm[19:0]),
        .a      (ex_a[63:0]),
        .b      (ex_b[63:0]),
        .result (alu_result[63:0]),
        .taken  (alu_taken[0])
    );

    alu u_alu1 (
        .op     (ex_op[35:18]),
        .imm    (ex_imm[39:20]),
        .a      (ex_a[127:64]),
        .b      (ex_b[127:64]),
        .result (alu_result[127:64]),
        .taken  (alu_taken[1])
    );

    alu u_alu2 (
        .op     (ex_op[53:36]),
        .imm    (ex_imm[59:40]),
        .a      (ex_a[191:128]),
        .b      (ex_b[191:128]),
        .result (alu_result[191:128]),
        .taken  (alu_taken[2])
    );

    alu u_alu3 (
        .op     (ex_op[71:54]),
        .imm    (ex_imm[79:60]),
        .a      (ex_a[255:192]),
        .b      (ex_b[255:192]),
        .result (alu_result[255:192]),
        .taken  (alu_taken[3])
    );

    // Write R0
    always @(posedge core_clk) begin
        if (!rst_n) begin
            r0_valid <= 4'd0;
            r0_wb_valid <= 4'd0;
        end else begin
            r0_valid <= ex_valid;
            r0_wb_valid <= ex_wb_valid;
        end
    end

    always @(posedge core_clk) begin
        r0_rob <= ex_rob;
        r0_dest_valid <= ex_dest_valid;
        r0_tag <= ex_tag;
        r0_data <= alu_result;
        r0_taken <= alu_taken;

        // Take the load returns in place of ALU 2 and 3
        if (ex_load[0]) begin
            r0_tag[20:14] <= ld_data[70:64];
            r0_data[191:128] <= ld_data[63:0];
        end
        if (ex_load[1]) begin
            r0_tag[27:21] <= ld_data[141:135];
            r0_data[255:192] <= ld_data[134:71];
        end
    end

    // Age R0 into the history
    always @(posedge core_clk) begin
        if (!rst_n) begin
            h1_valid <= 4'd0;
            h2_valid <= 4'd0;
        end else begin
            h1_valid <= r0_wb_valid;
            h2_valid <= h1_valid;
        end
    end

    always @(posedge core_clk) begin
        h1_tag <= r0_tag;
        h1_data <= r0_data;
        h2_tag <= h1_tag;
        h2_data <= h1_data;
    end

    // Drive one copy of the write ports to each lane
    // Each lane's copy leaves from pins that face that lane, so the top only crosses a channel.
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_lane_copy
            assign wb_valid[4*k +: 4] = r0_wb_valid;
            assign wb_tag[28*k +: 28] = r0_tag;
            assign wb_data[256*k +: 256] = r0_data;
        end
    endgenerate

    // Drive the result words
    generate
        for (k = 0; k < 4; k = k + 1) begin : g_word
            assign res_word[82*k +: 82] = {r0_valid[k], r0_rob[8*k +: 8], r0_dest_valid[k],
                                           r0_tag[7*k +: 7], r0_data[64*k +: 64], r0_taken[k]};
        end
    endgenerate

endmodule
