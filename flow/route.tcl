source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl
set reports $::env(BUILD_DIR)/route

set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_route_layer-[lindex $signal_layers 1]

# CLOCK LAYERS
# At the top the spine's trunks and the upper levels of the trees keep to the top layers.
if {[info exists spine_clock_layers]} {
  set_routing_layers -signal $min_route_layer-[lindex $signal_layers 1] -clock $spine_clock_layers
}

# GLOBAL ROUTE
# The router writes the congestion report only where routes exceed the capacity of a gcell
# edge, so each entry there is an overflowing edge.
file mkdir $reports
file delete -force $reports/congestion.rpt
if {[catch {global_route -verbose -congestion_report_file $reports/congestion.rpt} message]} {
  write_db $::env(BUILD_DIR)/global_route_failed.odb
  error "route: global route failed: $message"
}
# Port delays count from the register nearest the mean clock arrival, which the constraints
# choose when they are read. They are read again on each new set of wires, as the sign-off reads
# them on its own: kept from placement, that choice made the repair aim 15 ps of hold at FF wide
# of the sign-off's on the inputs into the lanes (cpe_top-route-4).
estimate_parasitics -global_routing
read_constraints
stage_reports global_route $reports/global
write_db $::env(BUILD_DIR)/global_route.odb

set overflow 0
if {[file exists $reports/congestion.rpt]} {
  set handle [open $reports/congestion.rpt]
  foreach line [split [read $handle] "\n"] {
    if {[string match "violation type:*" $line]} {
      incr overflow
    }
  }
  close $handle
}
puts "route: $overflow overflowing gcell edges"
if {$overflow > 0} {
  error "route: global route leaves $overflow overflowing gcell edges"
}

# REPAIR ON GLOBAL ROUTES
set hold_options {}
if {[info exists hold_takes_setup] && $hold_takes_setup} {
  lappend hold_options -allow_setup_violations
}
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
with_hold_buffers {
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_options
}
detailed_placement
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
read_constraints
stage_reports global_route_repaired $reports/repaired

# Detailed routing starts only once the repair on global routes has come near closure. A few
# detoured nets can cost 100 ps before that repair (cpe_top-route-5), which it then mends.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
puts "route: setup slack [format %.1f $worst] ps after repair on global routes"
if {$worst < $route_setup_floor} {
  error "route: [format %.1f $worst] ps of setup slack after repair on global routes\
    (floor $route_setup_floor ps)"
}

# DETAILED ROUTE
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer [lindex $signal_layers 1]

# REPAIR ON EXTRACTED WIRES
# Extraction moves hold at FF by a few ps against the global routes, so the margin is
# repaired once more on the routed wires. A level may bound the time that the rounds' routing
# takes together. The repair is the router's own and comes from its hook.
extract_for_timer $platform/rcx_patterns.rules
read_constraints
set route_seconds [expr {[info exists repair_route_seconds] ? $repair_route_seconds : ""}]
# The same buffers serve its hold repair, and so its setup repair as well.
with_hold_buffers {
  repair_on_extracted_wires $setup_margin $hold_margin $platform/rcx_patterns.rules \
    $min_route_layer [lindex $signal_layers 1] $route_seconds
}
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]

# FILL
filler_placement $fill_cells
global_connect
set placement_faults [catch {check_placement -verbose} placement_report]
set wiring_faults [check_wiring]
set drc_faults [drt::detailed_route_num_drvs]
if {$placement_faults || $drc_faults || $wiring_faults || $antenna_faults} {
  write_db $::env(BUILD_DIR)/route_failed.odb
  write_def $::env(BUILD_DIR)/route_failed.def
  error "route: placement $placement_faults, router markers $drc_faults, wiring $wiring_faults,\
    antennas $antenna_faults"
}

# The database and DEF are written ahead of extraction, which drops the router's patches.
write_db $::env(BUILD_DIR)/route.odb
write_def $::env(BUILD_DIR)/route.def

# REPORTS
extract_for_timer $platform/rcx_patterns.rules
read_constraints
stage_reports route $reports
set summary [open $reports/summary.txt a]
puts $summary "overflow $overflow"
puts $summary "drc $drc_faults"
puts $summary "antenna $antenna_faults"
close $summary
report_design_area
