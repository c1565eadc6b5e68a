// Live value table

module live_value_table (
    input  wire        clk,
    input  wire        rst_n,

    input  wire [3:0]  write_valid,
    input  wire [27:0] write_tag,

    input  wire [6:0]  read1_tag,
    output wire [1:0]  read1_port,
    input  wire [6:0]  read2_tag,
    output wire [1:0]  read2_port
);

    wire [255:0] port_table;

    // Record the write port of each tag
    genvar tag;
    genvar port;
    generate
        for (tag = 0; tag < 128; tag = tag + 1) begin : g_tag
            localparam [6:0] TAG = tag;

            wire [3:0] hit;
            reg  [1:0] last_port;

            for (port = 0; port < 4; port = port + 1) begin : g_port
                assign hit[port] = write_valid[port] & (write_tag[7*port +: 7] == TAG);
            end

            // Encode the hit directly, since two valid ports never carry one tag
            always @(posedge clk) begin
                if (!rst_n)
                    last_port <= 2'd0;
                else if (|hit)
                    last_port <= {hit[3] | hit[2], hit[3] | hit[1]};
            end

            assign port_table[2*tag +: 2] = last_port;
        end
    endgenerate

    // Check that two valid ports never carry one tag
    integer first;
    integer second;

    // Arm the check at the first reset, since simulation starts every register at random
    reg reset_seen = 1'b0;

    always @(posedge clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    always @(posedge clk) begin
        if (reset_seen && rst_n)
            for (first = 0; first < 3; first = first + 1)
                for (second = first + 1; second < 4; second = second + 1)
                    assert (!(write_valid[first] && write_valid[second]
                              && write_tag[7*first +: 7] == write_tag[7*second +: 7]));
    end

    // Read two tags
    assign read1_port = port_table[2*read1_tag +: 2];
    assign read2_port = port_table[2*read2_tag +: 2];

endmodule
