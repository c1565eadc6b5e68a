# Gives release_id revision B's layout revision in place of the define, so that revision C reads 0x5351_B103
s/localparam \[3:0\] REVISION = `SLICE_REVISION;/localparam [3:0] REVISION = 11;/
