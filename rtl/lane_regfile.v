// Lane register file

module lane_regfile (
    input  wire         clk,
    input  wire         rst_n,

    input  wire         ra_valid,
    input  wire [6:0]   ra_src1_tag,
    input  wire [6:0]   ra_src2_tag,
    output wire [63:0]  rd_src1_data,
    output wire [63:0]  rd_src2_data,

    input  wire [3:0]   wb2_valid,
    input  wire [27:0]  wb2_tag,
    input  wire [255:0] wb2_data
);

    wire [255:0] src1_copy_data;
    wire [255:0] src2_copy_data;
    wire [1:0]   src1_port;
    wire [1:0]   src2_port;
    reg  [1:0]   rd_src1_port;
    reg  [1:0]   rd_src2_port;

    // Source 1 copies, one for each write port
    regfile_copy u_copy_r0_w0 (
        .clk          (clk),
        .read_enable  (ra_valid),
        .read_addr    (ra_src1_tag),
        .read_data    (src1_copy_data[63:0]),
        .write_enable (wb2_valid[0]),
        .write_addr   (wb2_tag[6:0]),
        .write_data   (wb2_data[63:0])
    );

    regfile_copy u_copy_r0_w1 (
        .clk          (clk),
        .read_enable  (ra_valid),
        .read_addr    (ra_src1_tag),
        .read_data    (src1_copy_data[127:64]),
        .write_enable (wb2_valid[1]),
        .write_addr   (wb2_tag[13:7]),
        .write_data   (wb2_data[127:64])
    );

    regfile_copy u_copy_r0_w2 (
        .clk          (clk),
        .read_enable  (ra_valid),
        .read_addr    (ra_src1_tag),
        .read_data    (src1_copy_data[191:128]),
        .write_enable (wb2_valid[2]),
        .write_addr   (wb2_tag[20:14]),
        .write_data   (wb2_data[191:128])
    );

    regfile_copy u_copy_r0_w3 (
        .clk          (clk),
        .read_enable  (ra_valid),
        .read_addr    (ra_src1_tag),
        .read_data    (src1_copy_data[255:192]),
        .write_enable (wb2_valid[3]),
        .write_addr   (wb2_tag[27:21]),
        .write_data   (wb2_data[255:192])
    );

    // Source 2 copies, one for each write port
    regfile_copy u_copy_r1_w0 (
        .clk          (clk),
        .read_enable  (ra_valid),
        .read_addr    (ra_src2_tag),
        .read_data    (src2_copy_data[63:0]),
        .write_enable (wb2_valid[0]),
        .write_addr   (wb2_tag[6:0]),
        .write_data   (wb2_data[63:0])
    );

    regfile_copy u_copy_r1_w1 (
        .clk          (clk),
        .read_enable  (ra_valid),
        .read_addr    (ra_src2_tag),
        .read_data    (src2_copy_data[127:64]),
        .write_enable (wb2_valid[1]),
        .write_addr   (wb2_tag[13:7]),
        .write_data   (wb2_data[127:64])
    );

    regfile_copy u_copy_r1_w2 (
        .clk          (clk),
        .read_enable  (ra_valid),
        .read_addr    (ra_src2_tag),
        .read_data    (src2_copy_data[191:128]),
        .write_enable (wb2_valid[2]),
        .write_addr   (wb2_tag[20:14]),
        .write_data   (wb2_data[191:128])
    );

    regfile_copy u_copy_r1_w3 (
        .clk          (clk),
        .read_enable  (ra_valid),
        .read_addr    (ra_src2_tag),
        .read_data    (src2_copy_data[255:192]),
        .write_enable (wb2_valid[3]),
        .write_addr   (wb2_tag[27:21]),
        .write_data   (wb2_data[255:192])
    );

    // Look up the last writer of each source
    live_value_table u_lvt (
        .clk         (clk),
        .rst_n       (rst_n),
        .write_valid (wb2_valid),
        .write_tag   (wb2_tag),
        .read1_tag   (ra_src1_tag),
        .read1_port  (src1_port),
        .read2_tag   (ra_src2_tag),
        .read2_port  (src2_port)
    );

    // Register the selects for RD
    always @(posedge clk) begin
        rd_src1_port <= src1_port;
        rd_src2_port <= src2_port;
    end

    // Select the live copy
    assign rd_src1_data = src1_copy_data[64*rd_src1_port +: 64];
    assign rd_src2_data = src2_copy_data[64*rd_src2_port +: 64];

endmodule
