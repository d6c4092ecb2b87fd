source /opt/signoff/sdc.tcl

# CLK_ROOT
# The divider gates are held open in this mode, so clk_root reaches every root,
# half and quarter flop and no divided clock is created.
set shift_period 5000

create_clock -name clk_root -period $shift_period [get_ports clk_root]

# CLK_FABRIC
set fabric_period 4000

create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

# UNCERTAINTY
set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks clk_root]
set_clock_uncertainty -setup [expr {0.03 * $fabric_period}] [get_clocks clk_fabric]
set_clock_uncertainty -hold 8 [all_clocks]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAMs have a typical view only, so their own delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# TEST PORTS
# Shift mode: every flop shifts, and test_mode holds every clock gate open.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK_ROOT PORTS
set root [at_mean_arrival clk_root]
set root_budget [expr {0.40 * $shift_period}]

set root_inputs [get_ports {rx_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay {*}$root -max $root_budget $root_inputs
set_input_delay {*}$root -min 0 $root_inputs

set root_outputs [get_ports {dec_bits* fec_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$root -max $root_budget $root_outputs
set_output_delay {*}$root -min 0 $root_outputs

# CLK_FABRIC PORTS
set fabric [at_mean_arrival clk_fabric]
set fabric_budget 2000

set fabric_inputs [get_ports {ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready rst_fabric_n scan_in[8]}]
set_input_delay {*}$fabric -max $fabric_budget $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs

set fabric_outputs [get_ports {ahb_hrdata* ahb_hreadyout ahb_hresp scan_out[8]}]
set_output_delay {*}$fabric -max $fabric_budget $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# ROOT RESET
# The crossing bounds stay at the functional root period, since the same wires serve both modes.
source [file join [file dirname [info script]] grade.tcl]
set crossing_bound $root_period
set root_reset_first [get_cells u_clocks.u_reset_sync.first_stage*]

# rst_root_n is asynchronous and enters through the root reset synchronizer.
# One functional root period bounds its wire to the first stage.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports rst_root_n] -to $root_reset_first
# Hold on the asynchronous reset input has no meaning before the synchronizer.
set_false_path -hold -from [get_ports rst_root_n] -to $root_reset_first

# FABRIC AND ROOT CROSSINGS
set to_root_first [get_cells {u_regfile.u_commit_request_sync.first_stage*
  u_regfile.u_snapshot_request_sync.first_stage*}]
set to_fabric_first [get_cells {u_regfile.u_root_reset_sync.first_stage*
  u_regfile.u_commit_ack_sync.first_stage* u_regfile.u_snapshot_ack_sync.first_stage*
  u_regfile.u_configured_sync.first_stage*}]

# Every synchronizer in the register file samples a level from the other domain.
# One functional root period bounds each crossing wire.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_fabric] -to $to_root_first
# Crossing into the root: hold is cut because the synchronizer tolerates any arrival.
set_false_path -hold -from [get_clocks clk_fabric] -to $to_root_first
# Crossing into the fabric: one functional root period bounds each crossing wire.
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk_root] -to $to_fabric_first
# Crossing into the fabric: hold is cut because the synchronizer tolerates any arrival.
set_false_path -hold -from [get_clocks clk_root] -to $to_fabric_first

# The committed copy and the snapshot's lane and clear flag are loaded only while no
# handshake is in flight and none has been ended by a reset of both sides for eight cycles,
# so they stand still while the root may load them. The root loads them only after the
# request has passed two stages.
set fabric_held [get_cells {u_regfile.committed_map* u_regfile.committed_gain* u_regfile.committed_pilot* u_regfile.snapshot_lane_q* u_regfile.snapshot_clear_q*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $fabric_held -to [get_clocks clk_root]
# Held data into the root: hold is cut, the data does not change near the loading edge.
set_false_path -hold -from $fabric_held -to [get_clocks clk_root]

# The stamp, the recorded count and the flags that say whether the root applied or recorded
# anything are loaded only when the root applies or records, and no reset clears them, so
# they stand still while the fabric may load them. The fabric loads them only after the
# acknowledge, or the configured flag that rises with the stamp, has passed two stages.
set root_held [get_cells {u_regfile.stamp_root* u_regfile.commit_landed_q*
  u_regfile.snapshot_valid_q* u_slip_detect.snapshot_count*}]
set_max_delay $crossing_bound -ignore_clock_latency -from $root_held -to [get_clocks clk_fabric]
# Held data into the fabric: hold is cut, the data does not change near the loading edge.
set_false_path -hold -from $root_held -to [get_clocks clk_fabric]
