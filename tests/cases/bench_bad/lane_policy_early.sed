# Gives lane 3 the AXI copy of SELECT_POLICY, so that its select changes policy one cycle early
/u_lane3 (/,/);/s/\.cfg_policy    (select_policy)/.cfg_policy    (select_policy_axi)/
