# Lets a write to BLOCK_ID load LANE_DISABLE
s/write_go && write_ok && config_strobe && write_word == 4'd0)/write_go \&\& write_ok \&\& config_strobe \&\& (write_word == 4'd0 || write_word == 4'd12))/
