kind = "block"
kit = "asap7"
cells = 59600

[limits]
ir_drop_pct = 2.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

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
name = "clk_quarter"
modes = ["func"]
period_ns = 3.555556
uncertainty_ns = [0.008, 0.1066667]

[[timing.clock]]
name = "clk_fabric"
modes = ["func", "shift"]
period_ns = 4.0
uncertainty_ns = [0.008, 0.12]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.15]

[[timing.port]]
name = "rx_*"
modes = ["func"]
input_pct = [0, 65]

[[timing.port]]
name = "dec_*"
modes = ["func"]
output_pct = [0, 65]

[[timing.port]]
name = "fec_*"
modes = ["func"]
output_pct = [0, 40]

[[timing.port]]
name = "ahb_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[goal]]
figure = "bench_symbols_per_cycle"
min = 64

[[goal]]
figure = "die_area_um2"
max = 85000
