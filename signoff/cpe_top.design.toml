patience = 4
related_clocks = [["clk_root", "clk_half", "clk_quarter"]]

[files]
synth = "build/cpe_top/synth/cpe_top.v"
def = "build/cpe_top/final/cpe_top.def"
gds = "build/cpe_top/final/cpe_top.gds"

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/fakeregfile_64x64.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 10

[[timing.port]]
name = "rst_fabric_n"
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_pct = [0, 10]
output_pct = [0, 10]

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0, 2.0]
output_ns = [0, 2.0]

# UNREAD INPUTS
# The interface specification leaves these AHB-Lite inputs unused (Concertina-CPE interface,
# Register file).
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to another (design plan, Test)"

[[allow]]
what = "unread_input"
names = [
  "ahb_haddr[12]", "ahb_haddr[13]", "ahb_haddr[14]", "ahb_haddr[15]", "ahb_haddr[16]",
  "ahb_haddr[17]", "ahb_haddr[18]", "ahb_haddr[19]", "ahb_haddr[20]", "ahb_haddr[21]",
  "ahb_haddr[22]", "ahb_haddr[23]", "ahb_haddr[24]", "ahb_haddr[25]", "ahb_haddr[26]",
  "ahb_haddr[27]", "ahb_haddr[28]", "ahb_haddr[29]", "ahb_haddr[30]", "ahb_haddr[31]",
]
reason = "the register map decodes ahb_haddr[11:0] only; the upper address bits are decoded by the interconnect's hsel"

[[allow]]
what = "unread_input"
names = ["ahb_hburst[0]", "ahb_hburst[1]", "ahb_hburst[2]", "ahb_hprot[0]", "ahb_hprot[1]", "ahb_hprot[2]", "ahb_hprot[3]"]
reason = "every transfer is a single word, so the burst type and protection attributes do not change the response"

[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "only htrans[1] tells a NONSEQ or SEQ transfer from IDLE or BUSY"

# CROSSINGS
# clk_fabric is asynchronous to the three related clocks. Handshakes cross through two-flop
# synchronizers, and the data that they guard is held still until the other side has taken it.
[[crossing]]
scheme = "synchroniser"
from = ["u_regfile.commit_request_q", "u_regfile.commit_ack_q", "u_regfile.snapshot_request_q", "u_regfile.snapshot_ack_q", "u_regfile.root_configured"]
reason = "request, acknowledge and configured flags of the commit and snapshot handshakes; a request stays high through either reset until its acknowledge is seen, and an acknowledge follows only the request"

[[crossing]]
scheme = "reset"
from = ["rst_root_n"]
to = ["u_clocks.u_reset_sync.first_stage"]
reason = "the root reset is asserted and released through two root flops"

[[crossing]]
scheme = "reset"
from = ["u_clocks.u_reset_sync.sync_out"]
reason = "the root domain's reset state, taken into clk_fabric through two flops for the status register and the send after a root reset"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.committed_map", "u_regfile.committed_gain", "u_regfile.committed_pilot"]
to = ["u_regfile.staged_map", "u_regfile.staged_gain", "u_regfile.staged_pilot"]
reason = "the committed copy is loaded only by a commit, which is refused while a send is in flight, and neither reset clears it, so it is still while the request is high; it is staged when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.stamp_root", "u_regfile.commit_landed_q"]
to = ["u_regfile.stamp_fabric", "u_regfile.send_pending"]
reason = "the stamp is loaded only when the root applies a copy and the landed flag only as the acknowledge rises, neither reset clears them, and no request is raised until the fabric has read them; they are read when the synchronized acknowledge is seen, or after a reset of both sides when the synchronized configured flag is"

[[crossing]]
scheme = "qualified"
from = ["u_regfile.snapshot_lane_q", "u_regfile.snapshot_clear_q"]
to = ["u_slip_detect.slip_count", "u_slip_detect.snapshot_count"]
reason = "lane and clear flag are loaded only as the request rises and neither reset clears them, so they are still while the request is high; they are taken when the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_slip_detect.snapshot_count", "u_regfile.snapshot_valid_q"]
to = ["u_regfile.hrdata_q", "u_regfile.hresp_q", "u_regfile.hreadyout_q"]
reason = "count and recorded flag are loaded only as the acknowledge rises and neither reset clears them, so they are still while the acknowledge is high; they are read when the synchronized acknowledge is seen"
