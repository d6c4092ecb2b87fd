# Both clocks come from one root at the top, clk_half through a divider gate
related_clocks = [["clk_root", "clk_half"]]

[files]
synth = "build/cpe_lane/synth/cpe_lane.v"
def = "build/cpe_lane/final/cpe_lane.def"
gds = "build/cpe_lane/final/cpe_lane.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another and at each chain's end (design plan, Test)"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# The top's registers and port buffers give rst_n and cfg_lane_enable at least 30 ps after the
# edge, 3.6% of the 1.2 GHz period (design plan, Budgets).
[[timing.port]]
name = "rst_n"
modes = ["func"]
input_pct = [3.6, 50]

[[timing.port]]
name = "sync_phase*"
modes = ["func"]
input_pct = [0, 50]

[[timing.port]]
name = "cfg_lane_enable"
modes = ["func"]
input_pct = [3.6, 50]

[[timing.port]]
name = "grp_*"
modes = ["func"]
input_pct = [0, 40]

[[timing.port]]
name = "soft_*"
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = "est_*"
modes = ["func"]
output_pct = [0, 60]

[[timing.port]]
name = "scan_in*"
modes = ["func"]
input_pct = [0, 40]

# Each chain ends in a lockup latch that opens on the falling edge (design plan, Test)
[[timing.port]]
name = "scan_out*"
modes = ["func"]
output_pct = [0, 10]

# The same top registers drive rst_n and cfg_lane_enable in shift mode, 30 ps after the edge.
[[timing.port]]
name = "rst_n"
modes = ["shift"]
input_ns = [0.03, 2.0]

[[timing.port]]
name = "cfg_lane_enable"
modes = ["shift"]
input_ns = [0.03, 2.0]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 2.0]
output_ns = [0, 2.0]
