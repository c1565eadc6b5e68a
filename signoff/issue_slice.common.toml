# Slice top, shared by both revisions and releases
related_clocks = [["core_clk", "axi_clk"]]
# The merged GDS holds the partitions' layouts, about 650,000 instances, which the decks read slowly
patience = 3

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

[[allow]]
what = "constant_output"
names = ["s_axi_bresp[0]", "s_axi_rresp[0]"]
reason = "the slave answers only OKAY (0) and SLVERR (2), so bit 0 of each response is always 0"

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

# Supply feed points on each net's M9 straps, every 21.6 um along them (flow/top_power.tcl, doc/plan.rst)
[power]
sources.VDD = [
    ["M9", 17.280, 11.880],
    ["M9", 17.280, 33.480],
    ["M9", 17.280, 55.080],
    ["M9", 17.280, 76.680],
    ["M9", 17.280, 98.280],
    ["M9", 17.280, 119.880],
    ["M9", 17.280, 141.480],
    ["M9", 38.880, 11.880],
    ["M9", 38.880, 33.480],
    ["M9", 38.880, 55.080],
    ["M9", 38.880, 76.680],
    ["M9", 38.880, 98.280],
    ["M9", 38.880, 119.880],
    ["M9", 38.880, 141.480],
    ["M9", 60.480, 11.880],
    ["M9", 60.480, 33.480],
    ["M9", 60.480, 55.080],
    ["M9", 60.480, 76.680],
    ["M9", 60.480, 98.280],
    ["M9", 60.480, 119.880],
    ["M9", 60.480, 141.480],
    ["M9", 82.080, 11.880],
    ["M9", 82.080, 33.480],
    ["M9", 82.080, 55.080],
    ["M9", 82.080, 76.680],
    ["M9", 82.080, 98.280],
    ["M9", 82.080, 119.880],
    ["M9", 82.080, 141.480],
    ["M9", 103.680, 11.880],
    ["M9", 103.680, 33.480],
    ["M9", 103.680, 55.080],
    ["M9", 103.680, 76.680],
    ["M9", 103.680, 98.280],
    ["M9", 103.680, 119.880],
    ["M9", 103.680, 141.480],
    ["M9", 125.280, 11.880],
    ["M9", 125.280, 33.480],
    ["M9", 125.280, 55.080],
    ["M9", 125.280, 76.680],
    ["M9", 125.280, 98.280],
    ["M9", 125.280, 119.880],
    ["M9", 125.280, 141.480],
    ["M9", 146.880, 11.880],
    ["M9", 146.880, 33.480],
    ["M9", 146.880, 55.080],
    ["M9", 146.880, 76.680],
    ["M9", 146.880, 98.280],
    ["M9", 146.880, 119.880],
    ["M9", 146.880, 141.480],
    ["M9", 168.480, 11.880],
    ["M9", 168.480, 33.480],
    ["M9", 168.480, 55.080],
    ["M9", 168.480, 76.680],
    ["M9", 168.480, 98.280],
    ["M9", 168.480, 119.880],
    ["M9", 168.480, 141.480],
    ["M9", 190.080, 11.880],
    ["M9", 190.080, 33.480],
    ["M9", 190.080, 55.080],
    ["M9", 190.080, 76.680],
    ["M9", 190.080, 98.280],
    ["M9", 190.080, 119.880],
    ["M9", 190.080, 141.480],
    ["M9", 211.680, 11.880],
    ["M9", 211.680, 33.480],
    ["M9", 211.680, 55.080],
    ["M9", 211.680, 76.680],
    ["M9", 211.680, 98.280],
    ["M9", 211.680, 119.880],
    ["M9", 211.680, 141.480],
    ["M9", 233.280, 11.880],
    ["M9", 233.280, 33.480],
    ["M9", 233.280, 55.080],
    ["M9", 233.280, 76.680],
    ["M9", 233.280, 98.280],
    ["M9", 233.280, 119.880],
    ["M9", 233.280, 141.480],
    ["M9", 254.880, 11.880],
    ["M9", 254.880, 33.480],
    ["M9", 254.880, 55.080],
    ["M9", 254.880, 76.680],
    ["M9", 254.880, 98.280],
    ["M9", 254.880, 119.880],
    ["M9", 254.880, 141.480],
    ["M9", 276.480, 11.880],
    ["M9", 276.480, 33.480],
    ["M9", 276.480, 55.080],
    ["M9", 276.480, 76.680],
    ["M9", 276.480, 98.280],
    ["M9", 276.480, 119.880],
    ["M9", 276.480, 141.480],
    ["M9", 298.080, 11.880],
    ["M9", 298.080, 33.480],
    ["M9", 298.080, 55.080],
    ["M9", 298.080, 76.680],
    ["M9", 298.080, 98.280],
    ["M9", 298.080, 119.880],
    ["M9", 298.080, 141.480],
]
sources.VSS = [
    ["M9", 6.480, 11.880],
    ["M9", 6.480, 33.480],
    ["M9", 6.480, 55.080],
    ["M9", 6.480, 76.680],
    ["M9", 6.480, 98.280],
    ["M9", 6.480, 119.880],
    ["M9", 6.480, 141.480],
    ["M9", 28.080, 11.880],
    ["M9", 28.080, 33.480],
    ["M9", 28.080, 55.080],
    ["M9", 28.080, 76.680],
    ["M9", 28.080, 98.280],
    ["M9", 28.080, 119.880],
    ["M9", 28.080, 141.480],
    ["M9", 49.680, 11.880],
    ["M9", 49.680, 33.480],
    ["M9", 49.680, 55.080],
    ["M9", 49.680, 76.680],
    ["M9", 49.680, 98.280],
    ["M9", 49.680, 119.880],
    ["M9", 49.680, 141.480],
    ["M9", 71.280, 11.880],
    ["M9", 71.280, 33.480],
    ["M9", 71.280, 55.080],
    ["M9", 71.280, 76.680],
    ["M9", 71.280, 98.280],
    ["M9", 71.280, 119.880],
    ["M9", 71.280, 141.480],
    ["M9", 92.880, 11.880],
    ["M9", 92.880, 33.480],
    ["M9", 92.880, 55.080],
    ["M9", 92.880, 76.680],
    ["M9", 92.880, 98.280],
    ["M9", 92.880, 119.880],
    ["M9", 92.880, 141.480],
    ["M9", 114.480, 11.880],
    ["M9", 114.480, 33.480],
    ["M9", 114.480, 55.080],
    ["M9", 114.480, 76.680],
    ["M9", 114.480, 98.280],
    ["M9", 114.480, 119.880],
    ["M9", 114.480, 141.480],
    ["M9", 136.080, 11.880],
    ["M9", 136.080, 33.480],
    ["M9", 136.080, 55.080],
    ["M9", 136.080, 76.680],
    ["M9", 136.080, 98.280],
    ["M9", 136.080, 119.880],
    ["M9", 136.080, 141.480],
    ["M9", 157.680, 11.880],
    ["M9", 157.680, 33.480],
    ["M9", 157.680, 55.080],
    ["M9", 157.680, 76.680],
    ["M9", 157.680, 98.280],
    ["M9", 157.680, 119.880],
    ["M9", 157.680, 141.480],
    ["M9", 179.280, 11.880],
    ["M9", 179.280, 33.480],
    ["M9", 179.280, 55.080],
    ["M9", 179.280, 76.680],
    ["M9", 179.280, 98.280],
    ["M9", 179.280, 119.880],
    ["M9", 179.280, 141.480],
    ["M9", 200.880, 11.880],
    ["M9", 200.880, 33.480],
    ["M9", 200.880, 55.080],
    ["M9", 200.880, 76.680],
    ["M9", 200.880, 98.280],
    ["M9", 200.880, 119.880],
    ["M9", 200.880, 141.480],
    ["M9", 222.480, 11.880],
    ["M9", 222.480, 33.480],
    ["M9", 222.480, 55.080],
    ["M9", 222.480, 76.680],
    ["M9", 222.480, 98.280],
    ["M9", 222.480, 119.880],
    ["M9", 222.480, 141.480],
    ["M9", 244.080, 11.880],
    ["M9", 244.080, 33.480],
    ["M9", 244.080, 55.080],
    ["M9", 244.080, 76.680],
    ["M9", 244.080, 98.280],
    ["M9", 244.080, 119.880],
    ["M9", 244.080, 141.480],
    ["M9", 265.680, 11.880],
    ["M9", 265.680, 33.480],
    ["M9", 265.680, 55.080],
    ["M9", 265.680, 76.680],
    ["M9", 265.680, 98.280],
    ["M9", 265.680, 119.880],
    ["M9", 265.680, 141.480],
    ["M9", 287.280, 11.880],
    ["M9", 287.280, 33.480],
    ["M9", 287.280, 55.080],
    ["M9", 287.280, 76.680],
    ["M9", 287.280, 98.280],
    ["M9", 287.280, 119.880],
    ["M9", 287.280, 141.480],
]
