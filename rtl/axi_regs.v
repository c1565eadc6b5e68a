// AXI4-Lite registers

module axi_regs (
    input  wire         axi_clk,
    input  wire         rst_n,
    input  wire         scan_en,

    input  wire [11:0]  s_axi_awaddr,
    input  wire         s_axi_awvalid,
    output wire         s_axi_awready,
    input  wire [31:0]  s_axi_wdata,
    input  wire [3:0]   s_axi_wstrb,
    input  wire         s_axi_wvalid,
    output wire         s_axi_wready,
    output wire [1:0]   s_axi_bresp,
    output reg          s_axi_bvalid,
    input  wire         s_axi_bready,
    input  wire [11:0]  s_axi_araddr,
    input  wire         s_axi_arvalid,
    output wire         s_axi_arready,
    output wire [31:0]  s_axi_rdata,
    output wire [1:0]   s_axi_rresp,
    output reg          s_axi_rvalid,
    input  wire         s_axi_rready,

    input  wire         core_open,
    input  wire [255:0] counter_value,

    output reg  [3:0]   lane_disable,
    output reg          select_policy,

    output reg          counter_write,
    output wire [2:0]   counter_index,
    output wire [31:0]  counter_data,
    output wire [3:0]   counter_byte_enable
);

    // Accept word addresses of the register map only
    // Word 12 is BLOCK_ID, which reads its fixed value and ignores writes.
    function mapped;
        input [11:0] address;
        begin
            mapped = address[1:0] == 2'b0 && address[11:6] == 6'b0 &&
                     (address[5:2] < 4'd2 || address[5] != address[4] || address[5:2] == 4'd12);
        end
    endfunction

    // Block code, layout revision and release of BLOCK_ID
    localparam [15:0] BLOCK_CODE = 16'h5351;
    wire [3:0]  release_revision;
    wire [3:0]  release_major;
    wire [7:0]  release_minor;
    wire [31:0] block_id;

    release_id u_release_id (
        .revision (release_revision),
        .major    (release_major),
        .minor    (release_minor)
    );

    assign block_id = {BLOCK_CODE, release_revision, release_major, release_minor};

    // Hold the write address
    reg        aw_full;
    reg  [3:0] aw_word;
    reg        aw_mapped;
    wire       aw_fire;

    assign s_axi_awready = rst_n & ~aw_full & ~s_axi_bvalid;
    assign aw_fire = s_axi_awvalid & s_axi_awready;

    always @(posedge axi_clk) begin
        if (aw_fire) begin
            aw_word <= s_axi_awaddr[5:2];
            aw_mapped <= mapped(s_axi_awaddr);
        end
    end

    // Hold the write data
    reg         w_full;
    reg  [31:0] w_data;
    reg  [3:0]  w_strobe;
    wire        w_fire;
    wire        w_gated_clk;

    assign s_axi_wready = rst_n & ~w_full & ~s_axi_bvalid;
    assign w_fire = s_axi_wvalid & s_axi_wready;

    clock_gate u_write_data_gate (
        .clk         (axi_clk),
        .enable      (w_fire),
        .test_enable (scan_en),
        .gated_clk   (w_gated_clk)
    );

    always @(posedge w_gated_clk) begin
        w_data <= s_axi_wdata;
        w_strobe <= s_axi_wstrb;
    end

    // Write at the later of the two handshakes
    // A counter access reads the core's open state straight from core_clk flops, a
    // synchronous path of one core cycle, so that it fails from the first cycle of a core reset
    wire       write_go;
    wire [3:0] write_word;
    wire       write_counter;
    wire       write_ok;
    wire [3:0] config_data;
    wire       config_strobe;
    reg        write_error;

    assign write_go = (aw_full | aw_fire) & (w_full | w_fire);
    assign write_word = aw_fire ? s_axi_awaddr[5:2] : aw_word;
    assign write_counter = write_word[3] ^ write_word[2];
    assign write_ok = (aw_fire ? mapped(s_axi_awaddr) : aw_mapped) & (~write_counter | core_open);
    assign config_data = w_fire ? s_axi_wdata[3:0] : w_data[3:0];
    assign config_strobe = w_fire ? s_axi_wstrb[0] : w_strobe[0];

    always @(posedge axi_clk) begin
        if (!rst_n) begin
            aw_full <= 1'b0;
            w_full <= 1'b0;
            s_axi_bvalid <= 1'b0;
            lane_disable <= 4'b0;
            select_policy <= 1'b0;
            counter_write <= 1'b0;
        end else begin
            aw_full <= ~write_go & (aw_full | aw_fire);
            w_full <= ~write_go & (w_full | w_fire);
            s_axi_bvalid <= write_go | (s_axi_bvalid & ~s_axi_bready);
            if (write_go && write_ok && config_strobe && write_word == 4'd0) begin
                lane_disable <= config_data;
            end
            if (write_go && write_ok && config_strobe && write_word == 4'd1) begin
                select_policy <= config_data[0];
            end
            counter_write <= write_go & write_ok & write_counter;
        end
    end

    always @(posedge axi_clk) begin
        if (write_go) begin
            write_error <= ~write_ok;
        end
    end

    assign s_axi_bresp = {write_error & s_axi_bvalid, 1'b0};

    // Keep address and data stable while the core loads the counter
    assign counter_index = {aw_word[3], aw_word[1:0]};
    assign counter_data = w_data;
    assign counter_byte_enable = w_strobe;

    // Capture the read data at the address handshake
    wire        ar_fire;
    wire [3:0]  read_word;
    wire        read_counter;
    wire        read_ok;
    wire [31:0] read_count;
    wire [31:0] read_value;
    wire        r_gated_clk;
    reg  [31:0] r_data;
    reg         read_error;

    assign s_axi_arready = rst_n & ~s_axi_rvalid;
    assign ar_fire = s_axi_arvalid & s_axi_arready;

    assign read_word = s_axi_araddr[5:2];
    assign read_counter = read_word[3] ^ read_word[2];
    assign read_ok = mapped(s_axi_araddr) & (~read_counter | core_open);
    assign read_count = counter_value[32*{read_word[3], read_word[1:0]}+:32];
    assign read_value = read_counter ? read_count : read_word[3] ? block_id :
                        read_word[0] ? {31'b0, select_policy} : {28'b0, lane_disable};

    clock_gate u_read_data_gate (
        .clk         (axi_clk),
        .enable      (ar_fire),
        .test_enable (scan_en),
        .gated_clk   (r_gated_clk)
    );

    always @(posedge r_gated_clk) begin
        r_data <= read_value & {32{read_ok}};
        read_error <= ~read_ok;
    end

    always @(posedge axi_clk) begin
        if (!rst_n) begin
            s_axi_rvalid <= 1'b0;
        end else begin
            s_axi_rvalid <= ar_fire | (s_axi_rvalid & ~s_axi_rready);
        end
    end

    // Show data and response only with RVALID
    assign s_axi_rdata = r_data & {32{s_axi_rvalid}};
    assign s_axi_rresp = {read_error & s_axi_rvalid, 1'b0};

endmodule
