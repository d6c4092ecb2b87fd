# Trial of release 1.3's saturating slip counts, made with the spares of the routed top at
# 1.2 GHz. It is judged by the frozen check only and is never handed off.
include = ["signoff/cpe_top-1200.limits.toml", "signoff/cpe_top.limits.toml"]
name = "cpe_top-trial"
design = "designs/cpe_top-1200.json"

[[mode]]
name = "func"
sdc = ["constraints/cpe_top.func.sdc"]
vars = { ROOT_PERIOD_PS = "833.333" }

[[macro]]
name = "cpe_lane"
lef = "build/cpe_lane/abstract/cpe_lane.lef"
gds = "build/cpe_lane/final/cpe_lane.gds"
lib = { slow = "build/cpe_lane/abstract/cpe_lane_ss.lib", typical = "build/cpe_lane/abstract/cpe_lane_tt.lib", fast = "build/cpe_lane/abstract/cpe_lane_ff.lib" }

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[files]
synth = "build/cpe_top/synth/cpe_top.v"
def = "build/trial/cpe_top.def"
gds = "build/trial/cpe_top.gds"

# A metal-only change may redo every metal and via mask. The base is the cells and fill in the
# same places, which the cells' own M1 pins belong to; new V1 vias onto spare pins are metal.
[frozen]
start = "build/cpe_top/final/cpe_top.def"
keep = ["base_layers", "pins", "outline"]
