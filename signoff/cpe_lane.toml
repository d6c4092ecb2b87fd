# Release 1.0's grade, 1.125 GHz, with the locked limits
include = ["signoff/cpe_lane.limits.toml", "signoff/cpe_lane.design.toml"]
design = "designs/cpe_lane.json"

[[mode]]
name = "func"
sdc = ["constraints/cpe_lane.func.sdc"]
vars = { ROOT_PERIOD_PS = "888.889" }

[[mode]]
name = "shift"
sdc = ["constraints/cpe_lane.shift.sdc"]
vars = { ROOT_PERIOD_PS = "888.889" }

# West budgets: the top's 65% plus its own share of the path in ps, its derates counted on
# the inputs (design plan, Budgets)
[[timing.port]]
name = "rx_*"
modes = ["func"]
input_ns = [0, 0.6488]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_ns = [0, 0.6133]
