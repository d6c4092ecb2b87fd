# The 1.2 GHz grade's clocks: the root period 833.333 ps, the divided clocks from the same
# dividers, and setup uncertainty 3% of each period
[[timing.clock]]
name = "clk_root"
modes = ["func"]
period_ns = 0.833333
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.666667
uncertainty_ns = [0.008, 0.05]
