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
