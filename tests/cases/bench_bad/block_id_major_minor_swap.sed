# Swaps the values of MAJOR and MINOR, so that BLOCK_ID reads release 2.1 (0x5351_A201)
s/localparam \[3:0\] MAJOR = 4'd1;/localparam [3:0] MAJOR = 4'd2;/
s/localparam \[7:0\] MINOR = 8'd2;/localparam [7:0] MINOR = 8'd1;/
