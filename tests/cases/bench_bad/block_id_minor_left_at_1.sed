# Leaves MINOR at release 1.1's value, so that BLOCK_ID reads 0x5351_A101
s/localparam \[7:0\] MINOR = 8'd2;/localparam [7:0] MINOR = 8'd1;/
