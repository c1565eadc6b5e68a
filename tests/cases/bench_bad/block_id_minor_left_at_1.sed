# Leaves MINOR at release 1.1's value in place of the define, so that revision A reads 0x5351_A101
s/localparam \[7:0\] MINOR = `SLICE_MINOR;/localparam [7:0] MINOR = 8'd1;/
