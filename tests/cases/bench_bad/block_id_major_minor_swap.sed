# Swaps release 1.2's MAJOR and MINOR in place of the define, so that revision A reads 0x5351_A201
s/localparam \[3:0\] MAJOR = 4'd1;/localparam [3:0] MAJOR = 4'd2;/
s/localparam \[7:0\] MINOR = `SLICE_MINOR;/localparam [7:0] MINOR = 8'd1;/
