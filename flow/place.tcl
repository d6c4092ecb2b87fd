source $::env(FLOW_DIR)/load.tcl
set reports $::env(BUILD_DIR)/place

# ROUTING LAYERS
# M1 carries the cells' own pins, so signal routes start on M2.
set_routing_layers -signal $min_route_layer-[lindex $signal_layers 1]

# CLOCK SPINE
# The clock trunks run on M7 in the spine east of the lanes, so most of its M7 tracks there are
# held back from signal routes.
if {[info exists clock_spine_m7_reserve]} {
  set block [ord::get_db_block]
  set spine_x 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $lane_master} {
      set spine_x [expr {max($spine_x, [[$inst getBBox] xMax])}]
    }
  }
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set spine [list [expr {$spine_x / double($dbu)}] [expr {[$die yMin] / double($dbu)}] \
    [expr {$spine_x / double($dbu) + $spine_width}] [expr {[$die yMax] / double($dbu)}]]
  set_global_routing_region_adjustment $spine -layer M7 -adjustment $clock_spine_m7_reserve
}

# WEST WINDOW
# A level that names window_ports and window_vt has the registers those ports feed swapped to
# the cells of that threshold voltage with the same stem, which keep their pins and function.
proc window_swap {pins} {
  global window_vt
  set swapped 0
  foreach pin $pins {
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t)_(R|L|SL)$} $master -> stem vt] || $vt eq $window_vt} continue
    set twin [get_lib_cells -quiet */${stem}_$window_vt]
    if {![llength $twin]} {
      error "place: no cell ${stem}_$window_vt for [get_full_name $inst]"
    }
    replace_cell $inst [lindex $twin 0]
    incr swapped
  }
  return $swapped
}
if {[info exists window_ports]} {
  set loads {}
  foreach port [get_ports $window_ports] {
    lappend loads {*}[get_pins -quiet -of_objects [get_nets -of_objects $port] -filter "direction == input"]
  }
  set registers [lmap pin $loads {
    if {![get_property [get_cells -of_objects $pin] is_sequential]} continue
    set pin
  }]
  puts "place: [window_swap $registers] registers behind $window_ports swapped to $window_vt"
  # The repair steps would take them back to the voltage that costs least where slack allows.
  set_dont_touch [get_cells -of_objects $registers]
}

# GLOBAL PLACEMENT
global_placement -timing_driven -density $place_density -random_seed $place_seed

# STOP AFTER GLOBAL PLACEMENT
# PLACE_STOP=global ends the stage here for the quick checks in CI. The layout is kept under a
# name of its own, so that a shortened run never stands in for the full stage.
if {[info exists ::env(PLACE_STOP)]} {
  if {$::env(PLACE_STOP) ne "global"} {
    error "place: PLACE_STOP is $::env(PLACE_STOP), and only global is known"
  }
  write_db $::env(BUILD_DIR)/global_place.odb
  write_def $::env(BUILD_DIR)/global_place.def
  exit
}

source $::env(FLOW_DIR)/macro_exit.tcl
macro_exit $macro_halo [expr {[info exists spare_cluster_width] ? $spare_cluster_width : 0.0}]

# SPARES
if {[info exists spare_cells]} {
  source $::env(FLOW_DIR)/spares.tcl
}

# REPAIR
estimate_parasitics -placement
buffer_ports
repair_design -max_wire_length $max_wire_length -max_utilization $max_utilization
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus FIRM
  }
}
set placement_faults [catch {check_placement -verbose} placement_report]

# REPORTS
estimate_parasitics -placement
file mkdir $reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} \
  -digits 1 > $reports/setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
check_setup -verbose > $reports/check_setup.rpt

foreach net {VDD VSS} {
  check_power_grid -net $net
}

set summary [open $reports/summary.txt w]
foreach clock [all_clocks] {
  set name [get_name $clock]
  set worst [find_timing_paths -path_delay max -path_group $name -group_path_count 1]
  if {[llength $worst]} {
    puts $summary "wns_$name [sta::format_time [[lindex $worst 0] slack] 1]"
  }
}
puts $summary "wns [sta::format_time [sta::worst_slack_cmd max] 1]"
puts $summary "tns [sta::format_time [sta::total_negative_slack_cmd max] 1]"
puts $summary "hold [sta::format_time [sta::worst_slack_cmd min] 1]"
set cells 0
set area 0.0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE_WELLTAP"} {
    incr cells
    set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  }
}
puts $summary "placement_faults $placement_faults"
puts $summary "cells $cells"
puts $summary "area [format %.1f $area]"
close $summary
puts "place: [string map {"\n" ", "} [string trim [read [open $reports/summary.txt]]]]"
report_design_area

# A layout that fails the placement check is kept aside for a look, and the stage fails.
if {$placement_faults} {
  write_db $::env(BUILD_DIR)/place_failed.odb
  write_def $::env(BUILD_DIR)/place_failed.def
  error "place: check_placement failed: $placement_report"
}
write_db $::env(BUILD_DIR)/place.odb
write_def $::env(BUILD_DIR)/place.def
