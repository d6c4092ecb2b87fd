include = "signoff/cpe_top.limits.toml"
design = "designs/cpe_top.json"
patience = 4
related_clocks = [["clk_root", "clk_half", "clk_quarter"]]

[files]
synth = "build/cpe_top/synth/cpe_top.v"
def = "build/cpe_top/final/cpe_top.def"
gds = "build/cpe_top/final/cpe_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/cpe_top.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cpe_top.shift.sdc"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[macro]]
name = "cpe_lane"
lef = "build/cpe_lane/abstract/cpe_lane.lef"
gds = "build/cpe_lane/final/cpe_lane.gds"
lib = { slow = "build/cpe_lane/abstract/cpe_lane_ss.lib", typical = "build/cpe_lane/abstract/cpe_lane_tt.lib", fast = "build/cpe_lane/abstract/cpe_lane_ff.lib" }

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_fabric_n"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 2.0]
output_ns = [0, 2.0]
