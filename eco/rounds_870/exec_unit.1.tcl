# Execution partition, round 1

# Lift ALU plus bypass
# Every failing endpoint of the gap record lies on the adder and bypass chains, with 97% of the delay in cells, so
# sizing and threshold swaps aim 10 ps past the period to cover what routing the touched nets takes back.
dict set round_settings setup_margin 10
