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
