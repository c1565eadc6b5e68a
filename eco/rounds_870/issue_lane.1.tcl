# Lane partition, round 1

# Lift the wakeup-select loop
# The failing endpoints are the ready flops behind wake_in at 60% and the wake_valid and wake_tag outputs at 52%,
# through the select, grant and comparator trees, so sizing and threshold swaps aim 10 ps past the budgets.
dict set round_settings setup_margin 10
