# Release 1.0's grade, 1.125 GHz, with the locked limits
include = ["signoff/cpe_top.limits.toml", "signoff/cpe_top.design.toml"]
design = "designs/cpe_top.json"

[[mode]]
name = "func"
sdc = ["constraints/cpe_top.func.sdc"]
vars = { ROOT_PERIOD_PS = "888.889" }

[[mode]]
name = "shift"
sdc = ["constraints/cpe_top.shift.sdc"]
vars = { ROOT_PERIOD_PS = "888.889" }

# The lane's sign-off at the same grade
[[macro]]
name = "cpe_lane"
lef = "build/cpe_lane/abstract/cpe_lane.lef"
gds = "build/cpe_lane/final/cpe_lane.gds"
lib = { slow = "build/cpe_lane/abstract/cpe_lane_ss.lib", typical = "build/cpe_lane/abstract/cpe_lane_tt.lib", fast = "build/cpe_lane/abstract/cpe_lane_ff.lib" }
report = "build/signoff/cpe_lane/report.json"
