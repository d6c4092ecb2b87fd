# The 1.2 GHz grade: its clocks bind first, and the locked limits of 1.125 GHz hold the rest
include = ["signoff/cpe_top-1200.limits.toml", "signoff/cpe_top.limits.toml", "signoff/cpe_top.design.toml"]
name = "cpe_top-1200"
design = "designs/cpe_top-1200.json"

[[mode]]
name = "func"
sdc = ["constraints/cpe_top.func.sdc"]
vars = { ROOT_PERIOD_PS = "833.333" }

[[mode]]
name = "shift"
sdc = ["constraints/cpe_top.shift.sdc"]
vars = { ROOT_PERIOD_PS = "833.333" }

# The lane's sign-off at the same grade
[[macro]]
name = "cpe_lane"
lef = "build/cpe_lane/abstract/cpe_lane.lef"
gds = "build/cpe_lane/final/cpe_lane.gds"
lib = { slow = "build/cpe_lane/abstract/cpe_lane_ss.lib", typical = "build/cpe_lane/abstract/cpe_lane_tt.lib", fast = "build/cpe_lane/abstract/cpe_lane_ff.lib" }
report = "build/signoff/cpe_lane-1200/report.json"
