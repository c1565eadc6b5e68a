// Operand bypass

module operand_select (
    input  wire [6:0]   src_tag,
    input  wire [63:0]  src_data,

    input  wire [3:0]   ex_valid,
    input  wire [27:0]  ex_tag,

    input  wire [3:0]   r0_valid,
    input  wire [27:0]  r0_tag,
    input  wire [255:0] r0_data,
    input  wire [3:0]   h1_valid,
    input  wire [27:0]  h1_tag,
    input  wire [255:0] h1_data,
    input  wire [3:0]   h2_valid,
    input  wire [27:0]  h2_tag,
    input  wire [255:0] h2_data,

    output wire [3:0]   ex_hit,
    output wire [63:0]  operand
);

    wire [3:0] r0_hit;
    wire [3:0] h1_hit;
    wire [3:0] h2_hit;

    // Compare the source with every write port
    genvar port;
    generate
        for (port = 0; port < 4; port = port + 1) begin : g_port
            assign ex_hit[port] = ex_valid[port] & (ex_tag[7*port +: 7] == src_tag);
            assign r0_hit[port] = r0_valid[port] & (r0_tag[7*port +: 7] == src_tag);
            assign h1_hit[port] = h1_valid[port] & (h1_tag[7*port +: 7] == src_tag);
            assign h2_hit[port] = h2_valid[port] & (h2_tag[7*port +: 7] == src_tag);
        end
    endgenerate

    // Keep the youngest copy
    wire       r0_any = |r0_hit;
    wire       h1_any = |h1_hit;
    wire       h2_any = |h2_hit;
    wire [3:0] h1_take = h1_hit & {4{~r0_any}};
    wire [3:0] h2_take = h2_hit & {4{~r0_any & ~h1_any}};

    // Merge the copies
    // A tag has at most one producer in a stage, so the four slots of a stage need no priority.
    reg [63:0] bypass_data;
    integer slot;
    always @* begin
        bypass_data = 64'd0;
        for (slot = 0; slot < 4; slot = slot + 1) begin
            bypass_data = bypass_data | ({64{r0_hit[slot]}} & r0_data[64*slot +: 64]);
            bypass_data = bypass_data | ({64{h1_take[slot]}} & h1_data[64*slot +: 64]);
            bypass_data = bypass_data | ({64{h2_take[slot]}} & h2_data[64*slot +: 64]);
        end
    end

    // Leave the late register-file data to the last mux
    assign operand = (r0_any | h1_any | h2_any) ? bypass_data : src_data;

endmodule
