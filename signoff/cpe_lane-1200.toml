# The 1.2 GHz grade: its clocks bind first, and the locked limits of 1.125 GHz hold the rest
include = ["signoff/cpe_lane-1200.limits.toml", "signoff/cpe_lane.limits.toml", "signoff/cpe_lane.design.toml"]
name = "cpe_lane-1200"
design = "designs/cpe_lane-1200.json"

[[mode]]
name = "func"
sdc = ["constraints/cpe_lane.func.sdc"]
vars = { ROOT_PERIOD_PS = "833.333" }

[[mode]]
name = "shift"
sdc = ["constraints/cpe_lane.shift.sdc"]
vars = { ROOT_PERIOD_PS = "833.333" }

# West budgets: the top's 65% plus its own share of the path in ps, its derates counted on
# the inputs (design plan, Budgets)
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0, 0.6127]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0, 0.5772]
