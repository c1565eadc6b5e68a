# Gives lane 0 SELECT_POLICY one core cycle later than the other lanes
s/^    reg        select_policy;/&\n    reg        select_policy_late;/
s/^        select_policy <= select_policy_axi;/&\n        select_policy_late <= select_policy;/
/u_lane0 (/,/);/s/\.cfg_policy    (select_policy)/.cfg_policy    (select_policy_late)/
