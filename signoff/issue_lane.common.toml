# Lane partition, shared by both revisions

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Inputs from the top, registered at the lane input
[[timing.port]]
name = "disp_*"
input_pct = [0, 60]

[[timing.port]]
name = "ld_resv_*"
input_pct = [0, 60]

[[timing.port]]
name = "cfg_policy"
input_pct = [0, 60]

[[timing.port]]
name = "rst_n"
input_pct = [0, 60]

[[timing.port]]
name = "wake_in_*"
input_pct = [0, 60]

[[timing.port]]
name = "wb_*"
input_pct = [0, 35]

# Wakeup, credit and event outputs
[[timing.port]]
name = "wake_valid"
output_pct = [0, 50]

[[timing.port]]
name = "wake_tag"
output_pct = [0, 50]

[[timing.port]]
name = "crd_valid"
output_pct = [0, 50]

[[timing.port]]
name = "evt_issue"
output_pct = [0, 50]

# Register read outputs to the execution partition
[[timing.port]]
name = "rd_src*_data"
output_pct = [0, 55]

[[timing.port]]
name = "rd_payload"
output_pct = [0, 55]

# Tags and valids leave straight from RD registers
[[timing.port]]
name = "rd_valid"
output_pct = [0, 80]

[[timing.port]]
name = "rd_load"
output_pct = [0, 80]

[[timing.port]]
name = "rd_dest_*"
output_pct = [0, 80]

[[timing.port]]
name = "rd_src*_tag"
output_pct = [0, 80]

# Scan chain
[[timing.port]]
name = "scan_in"
input_pct = [0, 20]

[[timing.port]]
name = "scan_out"
output_pct = [0, 20]

[[macro]]
name = "fakeregfile_128x64"
model = "models/fakeregfile_128x64.v"

[[macro]]
name = "fakeregfile_32x46"
model = "models/fakeregfile_32x46.v"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location during layout"
