source /opt/signoff/sdc.tcl

# CLOCKS
set shift_period 5000

create_clock -name clk_root -period $shift_period [get_ports clk_root]
create_clock -name clk_half -period $shift_period [get_ports clk_half]

set_clock_uncertainty -setup [expr {0.03 * $shift_period}] [get_clocks {clk_root clk_half}]
set_clock_uncertainty -hold 8 [get_clocks {clk_root clk_half}]

# PIN-ARRIVAL BUDGET
# As in functional mode: each inter-clock value is the clock's own plus X.
source [file join [file dirname [info script]] cpe_lane.pins.tcl]
set_clock_uncertainty -setup [expr {0.03 * $shift_period + $pin_arrival_budget}] \
  -from [get_clocks clk_root] -to [get_clocks clk_half]
set_clock_uncertainty -setup [expr {0.03 * $shift_period + $pin_arrival_budget}] \
  -from [get_clocks clk_half] -to [get_clocks clk_root]
set_clock_uncertainty -hold [expr {8 + $pin_arrival_budget}] \
  -from [get_clocks clk_root] -to [get_clocks clk_half]
set_clock_uncertainty -hold [expr {8 + $pin_arrival_budget}] \
  -from [get_clocks clk_half] -to [get_clocks clk_root]

# DERATES
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# The SRAM has a typical view only, so its own delays carry twice the derate.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# TEST PORTS
# Shift mode: every flop shifts, and test_mode holds both clock gates open.
set_case_analysis 1 [get_ports {test_mode scan_en}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK_ROOT
set root [at_mean_arrival clk_root]
set port_budget [expr {0.40 * $shift_period}]

set root_inputs [get_ports {scan_in* rst_n sync_phase* cfg_lane_enable rx_* grp_*}]
set_input_delay {*}$root -max $port_budget $root_inputs
set_input_delay {*}$root -min 0 $root_inputs

# The same top registers drive rst_n and cfg_lane_enable in both modes, so they take the
# functional 30 ps here too. With 0 the lane kept 0.3 ps of hold at FF (release run 4), and
# repairing to the 10 ps band from 0 would cost the clk_half registers' setup (cpe_lane-route-7).
set_input_delay {*}$root -min 30 [get_ports {rst_n cfg_lane_enable}]

set root_outputs [get_ports {scan_out* dec_bits* soft_*}]
set_output_delay {*}$root -max $port_budget $root_outputs
set_output_delay {*}$root -min 0 $root_outputs

# CLK_HALF
set half [at_mean_arrival clk_half]
set_output_delay {*}$half -max $port_budget [get_ports est_*]
set_output_delay {*}$half -min 0 [get_ports est_*]
