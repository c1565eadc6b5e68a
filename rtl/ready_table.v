// Ready table

module ready_table (
    input  wire         core_clk,
    input  wire         rst_n,

    input  wire [3:0]   wake_valid,
    input  wire [27:0]  wake_tag,
    input  wire [3:0]   clear_valid,
    input  wire [27:0]  clear_tag,

    input  wire [55:0]  lookup_tag,
    output wire [7:0]   lookup_ready
);

    genvar i;

    reg [127:0] ready;

    // Read the bit of each looked-up tag
    generate
        for (i = 0; i < 8; i = i + 1) begin : g_lookup
            assign lookup_ready[i] = ready[lookup_tag[7*i+6:7*i]];
        end
    endgenerate

    // Decode broadcasts and clears
    reg [127:0] set_mask;
    reg [127:0] clear_mask;
    integer t;
    integer p;

    always @(*) begin
        set_mask = 128'b0;
        clear_mask = 128'b0;
        for (t = 0; t < 128; t = t + 1) begin
            for (p = 0; p < 4; p = p + 1) begin
                set_mask[t] = set_mask[t] | (wake_valid[p] & (wake_tag[7*p+:7] == t[6:0]));
                clear_mask[t] = clear_mask[t] | (clear_valid[p] & (clear_tag[7*p+:7] == t[6:0]));
            end
        end
    end

    // Let a broadcast win over a clear of the same tag
    always @(posedge core_clk) begin
        if (!rst_n) begin
            ready <= {128{1'b1}};
        end else begin
            ready <= (ready & ~clear_mask) | set_mask;
        end
    end

    // Arm the check at the first reset
    reg reset_seen = 1'b0;

    always @(posedge core_clk) begin
        if (!rst_n)
            reset_seen <= 1'b1;
    end

    // Check that a tag is given to a new producer only once the last one has broadcast
    // A clear of a bit that is already 0 means two producers of one tag in flight.
    always @(posedge core_clk) begin
        if (reset_seen && rst_n && |(clear_mask & ~ready & ~set_mask)) begin
            assert (1'b0);
        end
    end

endmodule
