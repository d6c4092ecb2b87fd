source /opt/signoff/sdc.tcl

source [file join [file dirname [info script]] grade.tcl]

# CLOCKS

create_clock -name clk_root -period $root_period [get_ports clk_root]
create_clock -name clk_half -period $half_period -waveform [list 0 [expr {$root_period / 2}]] [get_ports clk_half]

set_clock_uncertainty -setup [expr {0.03 * $root_period}] [get_clocks clk_root]
set_clock_uncertainty -setup [expr {0.03 * $half_period}] [get_clocks clk_half]
set_clock_uncertainty -hold 8 [get_clocks {clk_root clk_half}]

# PIN-ARRIVAL BUDGET
# The top brings clk_root and clk_half to the lane's pins on separate trunks below its divider
# gates. It guarantees that the late arrival of either clock is at most X after the early arrival
# of the other, with the 5% derates and the common path credited only up to the gates (design
# plan, Clocks). An inter-clock uncertainty replaces the clocks' own values, so each one below
# is the capturing clock's own plus X.
source [file join [file dirname [info script]] cpe_lane.pins.tcl]
set_clock_uncertainty -setup [expr {0.03 * $half_period + $pin_arrival_budget}] \
  -from [get_clocks clk_root] -to [get_clocks clk_half]
set_clock_uncertainty -setup [expr {0.03 * $root_period + $pin_arrival_budget}] \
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
# Functional mode: scan shift off, clock gates under their functional enables.
set_case_analysis 0 [get_ports {test_mode scan_en}]

# PORT DRIVE AND LOAD
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 10 [all_outputs]

# CLK_ROOT WEST
# The top's share of a west path is its wire and buffers and the derates on its longer clock
# path to the reference register. It does not scale with the period, so the lane's budgets are
# the top's 65% plus these shares in ps (design plan, Budgets).
set root [at_mean_arrival clk_root]
set top_input_share 71.1
set top_output_share 35.6

set west_inputs [get_ports {rx_symbols* rx_tone* rx_valid rx_pilot}]
set_input_delay {*}$root -max [expr {0.65 * $root_period + $top_input_share}] $west_inputs
set_input_delay {*}$root -min 0 $west_inputs

set west_outputs [get_ports dec_bits*]
set_output_delay {*}$root -max [expr {0.65 * $root_period + $top_output_share}] $west_outputs
set_output_delay {*}$root -min 0 $west_outputs

# CLK_ROOT EAST
set control_inputs [get_ports {rst_n sync_phase* cfg_lane_enable}]
set_input_delay {*}$root -max [expr {0.50 * $root_period}] $control_inputs
set_input_delay {*}$root -min 0 [get_ports sync_phase*]

# The top drives rst_n and cfg_lane_enable from registers of its own, so they change no sooner
# than a clock-to-output and a port buffer after the edge. The lane takes 30 ps of that at FF,
# derived from the top's hold slack on these pins of at least 95 ps (design plan, Budgets). With
# 0 the repair could not hold their paths into clk_half registers without breaking the setup of
# the same registers (cpe_lane-route-7). The shift-mode constraints take the same figure.
set_input_delay {*}$root -min 30 [get_ports {rst_n cfg_lane_enable}]

set group_inputs [get_ports {grp_phase* grp_tag*}]
set_input_delay {*}$root -max [expr {0.40 * $root_period}] $group_inputs
set_input_delay {*}$root -min 0 $group_inputs

set soft_outputs [get_ports {soft_symbols* soft_valid soft_pilot soft_tag*}]
set_output_delay {*}$root -max [expr {0.60 * $root_period}] $soft_outputs
set_output_delay {*}$root -min 0 $soft_outputs

set_input_delay {*}$root -max [expr {0.40 * $root_period}] [get_ports scan_in*]
set_input_delay {*}$root -min 0 [get_ports scan_in*]
# Each chain ends in a lockup latch that opens on the falling edge, so a scan output has half a
# period less than a register's; at the top it feeds the next chain of the same lane.
set_output_delay {*}$root -max [expr {0.10 * $root_period}] [get_ports scan_out*]
set_output_delay {*}$root -min 0 [get_ports scan_out*]

# CLK_HALF EAST
set half [at_mean_arrival clk_half]
set estimate_outputs [get_ports {est_phase* est_valid}]
set_output_delay {*}$half -max [expr {0.60 * $half_period}] $estimate_outputs
set_output_delay {*}$half -min 0 $estimate_outputs
