kind = "block"
kit = "asap7"
cells = 34800

[limits]
ir_drop_pct = 1.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

[power]
macro_mw.fakeregfile_64x64 = 1.2

[[timing.clock]]
name = "clk_root"
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.0266667]

[[timing.clock]]
name = "clk_half"
modes = ["func"]
period_ns = 1.777778
uncertainty_ns = [0.008, 0.0533333]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[goal]]
figure = "die_area_um2"
min = 5600
max = 6000
