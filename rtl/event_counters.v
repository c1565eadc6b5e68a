// Event counters

module event_counters (
    input  wire         core_clk,
    input  wire         rst_n,

    input  wire [3:0]   issue_event,
    input  wire         stall_event,
    input  wire [1:0]   load_event,

    input  wire         write_strobe,
    input  wire [2:0]   write_index,
    input  wire [31:0]  write_data,
    input  wire [3:0]   write_byte_enable,

    output wire [255:0] count
);

    genvar n;
    genvar b;

    // Order the events as the counters' addresses
    wire [7:0] event_pulse;

    assign event_pulse = {1'b1, load_event, stall_event, issue_event};

    // Detect the first core cycle of the write strobe
    // The strobe lasts one axi_clk cycle, two core cycles, and must load the counter once
    reg  write_strobe_delayed;
    wire write_now;

    always @(posedge core_clk) begin
        write_strobe_delayed <= write_strobe;
    end

    assign write_now = write_strobe & ~write_strobe_delayed;

    // Load the written bytes in place of the increment
    generate
        for (n = 0; n < 8; n = n + 1) begin : g_counter
            localparam [2:0] INDEX = n;

            reg  [31:0] value;
            wire [31:0] written;

            for (b = 0; b < 4; b = b + 1) begin : g_byte
                assign written[8*b+7:8*b] = write_byte_enable[b] ? write_data[8*b+7:8*b] : value[8*b+7:8*b];
            end

            always @(posedge core_clk) begin
                if (!rst_n) begin
                    value <= 32'b0;
                end else if (write_now && write_index == INDEX) begin
                    value <= written;
                end else begin
                    value <= value + {31'b0, event_pulse[n]};
                end
            end

            assign count[32*n+31:32*n] = value;
        end
    endgenerate

endmodule
