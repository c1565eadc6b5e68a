# Execution partition, shared by both revisions

# Port drivers and loads
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

# Register read inputs from the lanes
[[timing.port]]
name = "rd_src*_data"
input_pct = [0, 60]

[[timing.port]]
name = "rd_payload"
input_pct = [0, 60]

# Tags and valids come straight from the lanes' RD registers
[[timing.port]]
name = "rd_valid"
input_pct = [0, 25]

[[timing.port]]
name = "rd_load"
input_pct = [0, 25]

[[timing.port]]
name = "rd_dest_*"
input_pct = [0, 25]

[[timing.port]]
name = "rd_src*_tag"
input_pct = [0, 25]

# Load data, straight from the top's pins
[[timing.port]]
name = "ld_data"
input_pct = [0, 70]

[[timing.port]]
name = "rst_n"
input_pct = [0, 60]

# Writeback to every lane and result words to the top
[[timing.port]]
name = "wb_*"
output_pct = [0, 75]

[[timing.port]]
name = "res_word"
output_pct = [0, 75]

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
