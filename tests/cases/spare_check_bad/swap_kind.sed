# Give a lane spare the wrong NAND2 size
s/^\( *- spare_2_nand2_1 \)NAND2x1_ASAP7_75t_R /\1NAND2x2_ASAP7_75t_R /
