include = "signoff/issue_slice.limits.toml"
design = "designs/issue_slice.json"
related_clocks = [["core_clk", "axi_clk"]]

[files]
synth = "build/issue_slice/synth.v"
def = "build/issue_slice/final.def"
gds = "build/issue_slice/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/issue_slice.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/issue_slice.shift.sdc"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_L"
load_ff = 3

[[timing.port]]
name = "disp_*"
modes = ["shift"]
input_pct = [0, 45]
output_pct = [0, 45]

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_pct = [0, 50]

[[timing.port]]
name = "ld_*"
modes = ["shift"]
input_pct = [0, 55]

[[timing.port]]
name = "s_axi_*"
modes = ["shift"]
input_pct = [0, 40]
output_pct = [0, 40]

[[timing.port]]
name = "scan_in*"
input_pct = [0, 20]

[[timing.port]]
name = "scan_out*"
output_pct = [0, 20]

[[macro]]
name = "issue_lane"

[[macro]]
name = "exec_unit"

[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "axi_rst_n"]
reason = "asynchronous reset pins, each sampled by a two-flop synchronizer in its own domain"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and chains stitched by location during layout"

[[macro]]
name = "fakeregfile_128x64"
model = "models/fakeregfile_128x64.v"

[[macro]]
name = "fakeregfile_32x46"
model = "models/fakeregfile_32x46.v"
