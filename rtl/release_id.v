// Release fields of BLOCK_ID

module release_id (
    output wire [3:0] revision,
    output wire [3:0] major,
    output wire [7:0] minor
);

    // Layout revision and the release that made it, both from the design description
    localparam [3:0] REVISION = `SLICE_REVISION;
    localparam [3:0] MAJOR = 4'd1;
    localparam [7:0] MINOR = `SLICE_MINOR;
    localparam [15:0] FIELDS = {REVISION, MAJOR, MINOR};

    wire [15:0] bits;

    // Tie each bit with a cell of its own
    // A metal-only change finds a bit by its tie cell and moves the bit's loads to a spare tie cell of the
    // other value, so synthesis must keep one cell a bit.
    genvar index;
    generate
        for (index = 0; index < 16; index = index + 1) begin : g_bit
            if (FIELDS[index]) begin : g_high
                TIEHIx1_ASAP7_75t_R u_tie (.H(bits[index]));
            end else begin : g_low
                TIELOx1_ASAP7_75t_R u_tie (.L(bits[index]));
            end
        end
    endgenerate

    assign revision = bits[15:12];
    assign major = bits[11:8];
    assign minor = bits[7:0];

endmodule
