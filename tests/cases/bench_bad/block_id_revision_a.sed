# Gives release_id revision A's layout revision in place of the define, so that revision B reads 0x5351_A102
s/localparam \[3:0\] REVISION = `SLICE_REVISION;/localparam [3:0] REVISION = 10;/
