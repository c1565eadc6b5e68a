# Ties bit 0 of the minor release low, so that BLOCK_ID reads 0x5351_0100
s/TIEHIx1_ASAP7_75t_R u_minor_0 (.H(minor\[0\]));/TIELOx1_ASAP7_75t_R u_minor_0 (.L(minor[0]));/
