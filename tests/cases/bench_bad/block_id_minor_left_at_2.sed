# Leaves MINOR at release 1.2's value in place of the define, so that revision C reads 0x5351_C102
s/localparam \[7:0\] MINOR = `SLICE_MINOR;/localparam [7:0] MINOR = 8'd2;/
