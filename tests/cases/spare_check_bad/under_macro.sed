# Move a lane spare onto the register-file macro at (1.08, 2.16)
s/^\( *- spare_0_inv_0 INVx1_ASAP7_75t_R + PLACED ( \)[0-9]* [0-9]* /\15400 10800 /
