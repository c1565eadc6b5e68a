# Swaps the prio bits of the micro-ops steered to lanes 1 and 2, so that each lane selects by the other's
s/\.disp_uop      (lane_uop\[141:71\])/.disp_uop      ({lane_uop[212], lane_uop[140:71]})/
s/\.disp_uop      (lane_uop\[212:142\])/.disp_uop      ({lane_uop[141], lane_uop[211:142]})/
