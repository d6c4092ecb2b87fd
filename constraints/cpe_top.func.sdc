source /opt/signoff/sdc.tcl

source [file join [file dirname [info script]] grade.tcl]

# CLK_ROOT

create_clock -name clk_root -period $root_period [get_ports clk_root]

# CLK_HALF AND CLK_QUARTER
# The divider gates in cpe_clocks open on every second and fourth root edge, so both
# clocks rise with the root and are timed against it as single-cycle paths. The layout adds a
# copy of the half gate at each lane's root tap, named after it, and clk_half is created on
# every copy as well.
set half_gate [get_pins -hierarchical u_clocks*u_half_gate*/GCLK]
create_generated_clock -name clk_half -source [get_ports clk_root] -master_clock clk_root \
  -edges {1 2 5} $half_gate

# The quarter gate is the same divider with a four-edge period.
set quarter_gate [get_pins -hierarchical u_clocks*u_quarter_gate*/GCLK]
create_generated_clock -name clk_quarter -source [get_ports clk_root] -master_clock clk_root \
  -edges {1 2 9} $quarter_gate

# CLK_FABRIC
set fabric_period 4000

create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

# UNCERTAINTY
set_clock_uncertainty -setup [expr {0.03 * $root_period}] [get_clocks clk_root]
set_clock_uncertainty -setup [expr {0.03 * $half_period}] [get_clocks clk_half]
set_clock_uncertainty -setup [expr {0.03 * $quarter_period}] [get_clocks clk_quarter]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so their own delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# TEST PORTS
# Functional mode: scan shift off, clock gates under their functional enables.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK_ROOT WEST
set root [at_mean_arrival clk_root]
set west_budget [expr {0.65 * $root_period}]

set west_inputs [get_ports {rx_symbols* rx_tone* rx_valid* rx_pilot*}]
set_input_delay {*}$root -max $west_budget $west_inputs
set_input_delay {*}$root -min 0 $west_inputs

set_output_delay {*}$root -max $west_budget [get_ports dec_bits*]
set_output_delay {*}$root -min 0 [get_ports dec_bits*]

# CLK_ROOT EAST
set fec_outputs [get_ports {fec_symbols* fec_valid*}]
set_output_delay {*}$root -max [expr {0.40 * $root_period}] $fec_outputs
set_output_delay {*}$root -min 0 $fec_outputs

# CLK_ROOT SCAN CHAINS
# In functional mode the tester holds the scan ports still, so they get a nominal 10% outside.
# The chains run from the north edge to lanes up to 570 um away, and 40% left too little for
# that wire in one root period at placement (cpe_top-place-4).
set root_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set root_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_input_delay {*}$root -max [expr {0.10 * $root_period}] $root_scan_in
set_input_delay {*}$root -min 0 $root_scan_in
set_output_delay {*}$root -max [expr {0.10 * $root_period}] $root_scan_out
set_output_delay {*}$root -min 0 $root_scan_out

# CLK_FABRIC NORTH
set fabric [at_mean_arrival clk_fabric]
set fabric_budget 2000

set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready rst_fabric_n}]
set_input_delay {*}$fabric -max $fabric_budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs

set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# CLK_FABRIC SCAN CHAIN
set_input_delay {*}$fabric -max [expr {0.40 * $fabric_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[8]}]
set_output_delay {*}$fabric -max [expr {0.40 * $fabric_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[8]}]

# ROOT RESET
set root_reset_first [get_cells u_clocks.u_reset_sync.first_stage*]

# rst_root_n is asynchronous and enters through the root reset synchronizer.
# One root period bounds its wire to the first stage, and the second stage absorbs a late change.
set_max_delay $root_period -ignore_clock_latency -from [get_ports rst_root_n] -to $root_reset_first
# Hold on the asynchronous reset input has no meaning before the synchronizer.
set_false_path -hold -from [get_ports rst_root_n] -to $root_reset_first

# FABRIC AND ROOT CROSSINGS
set related_clocks [get_clocks {clk_root clk_half clk_quarter}]
set to_root_first [get_cells {u_regfile.u_commit_request_sync.first_stage*
  u_regfile.u_snapshot_request_sync.first_stage*}]
set to_fabric_first [get_cells {u_regfile.u_root_reset_sync.first_stage*
  u_regfile.u_commit_ack_sync.first_stage* u_regfile.u_snapshot_ack_sync.first_stage*
  u_regfile.u_configured_sync.first_stage*}]

# Every synchronizer in the register file samples a level from the other domain.
# One root period bounds each crossing wire, well inside the two-stage settling time.
set_max_delay $root_period -ignore_clock_latency -from [get_clocks clk_fabric] -to $to_root_first
# Crossing into the root: hold is cut because the synchronizer tolerates any arrival.
set_false_path -hold -from [get_clocks clk_fabric] -to $to_root_first
# Crossing into the fabric: bounded the same way for the same reason.
set_max_delay $root_period -ignore_clock_latency -from $related_clocks -to $to_fabric_first
# Crossing into the fabric: hold is cut because the synchronizer tolerates any arrival.
set_false_path -hold -from $related_clocks -to $to_fabric_first

# The committed copy and the snapshot's lane and clear flag are loaded only while no
# handshake is in flight and none has been ended by a reset of both sides for eight cycles,
# so they stand still while the root may load them. The root loads them only after the
# request has passed two stages.
set fabric_held [get_cells {u_regfile.committed_map* u_regfile.committed_gain* u_regfile.committed_pilot* u_regfile.snapshot_lane_q* u_regfile.snapshot_clear_q*}]
set_max_delay $root_period -ignore_clock_latency -from $fabric_held -to $related_clocks
# Held data into the root: hold is cut, the data does not change near the loading edge.
set_false_path -hold -from $fabric_held -to $related_clocks

# The stamp, the recorded count and the flags that say whether the root applied or recorded
# anything are loaded only when the root applies or records, and no reset clears them, so
# they stand still while the fabric may load them. The fabric loads them only after the
# acknowledge, or the configured flag that rises with the stamp, has passed two stages.
set root_held [get_cells {u_regfile.stamp_root* u_regfile.commit_landed_q*
  u_regfile.snapshot_valid_q* u_slip_detect.snapshot_count*}]
set_max_delay $root_period -ignore_clock_latency -from $root_held -to [get_clocks clk_fabric]
# Held data into the fabric: hold is cut, the data does not change near the loading edge.
set_false_path -hold -from $root_held -to [get_clocks clk_fabric]
