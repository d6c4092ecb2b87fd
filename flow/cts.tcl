source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set_routing_layers -signal $min_route_layer-[lindex $signal_layers 1]
estimate_parasitics -placement

# SRAM CLOCK PINS
# The tree builder would give the SRAMs a tree of their own, and each clock pin loads 25 fF. The
# pins leave their net for the build, and each SRAM then gets its own buffer on the gated net
# that feeds the register tree. The SRAM is then clocked ahead of the registers, which pays most
# of its 50 ps of input hold out of the setup slack on those paths (over 300 ps at SS).
set srams {}
foreach inst [$block getInsts] {
  set iterm [$inst findITerm [lindex $sram_clock_pins 0]]
  if {[[$inst getMaster] isBlock] && $iterm ne "NULL"} {
    lappend srams $inst [[$iterm getNet] getName]
    foreach pin $sram_clock_pins {
      [$inst findITerm $pin] disconnect
    }
  }
}

# CLOCK SPINE
# At the top the spine is built first, and the tree builder then works only below its taps.
set tree_nets {}
if {[info exists spine_clocks]} {
  source $::env(FLOW_DIR)/spine.tcl
  set tree_nets [list -clk_nets $spine_tree_nets]
}

# CLOCK TREE
clock_tree_synthesis -buf_list $clock_buffers -root_buf $clock_root_buffer \
  -max_skew $clock_max_skew -sink_clustering_size $clock_cluster_size {*}$tree_nets

# SRAM CLOCK BUFFERS
set sram_buffer [$db findMaster $sram_clock_buffer]
set count 0
foreach {inst net_name} $srams {
  set net [odb::dbNet_create $block sram_clock_$count]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $sram_buffer sram_clock_buffer_$count]
  lassign [[$inst findITerm [lindex $sram_clock_pins 0]] getAvgXY] found x y
  set box [$inst getBBox]
  set side [expr {$x > ([$box xMin] + [$box xMax]) / 2 ? 1 : -1}]
  $buffer setLocation [expr {$x + $side * round($sram_buffer_offset * $dbu)}] $y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$block findNet $net_name]
  [$buffer findITerm Y] connect $net
  foreach pin $sram_clock_pins {
    [$inst findITerm $pin] connect $net
  }
  puts "cts: [$inst getName] clocked from $net_name through [$buffer getName]"
  incr count
}
global_connect
detailed_placement

# SPINE DELAYS
if {[info exists spine_clocks]} {
  spine_delays
  detailed_placement
  foreach inst [$block getInsts] {
    if {[string match spine_* [$inst getName]]} {
      set_dont_touch [get_cells [$inst getName]]
    }
  }
}

# CONSTRAINTS AGAIN
# Port delays now count from the registers' mean clock arrival.
set ::clock_tree_built 1
read_sdc $::env(SDC)
estimate_parasitics -placement
stage_reports cts_tree $::env(BUILD_DIR)/cts/tree

# REPAIR
# Where a level lets hold take setup slack, hold is repaired in full on paths that then miss
# setup, since a setup miss costs speed and a hold miss costs the part.
set hold_options {}
if {[info exists hold_takes_setup] && $hold_takes_setup} {
  lappend hold_options -allow_setup_violations
}
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_options

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
set placement_faults [catch {check_placement -verbose} placement_report]

estimate_parasitics -placement
stage_reports cts $::env(BUILD_DIR)/cts
report_cts -out_file $::env(BUILD_DIR)/cts/tree.rpt
report_design_area

if {$placement_faults} {
  write_db $::env(BUILD_DIR)/cts_failed.odb
  error "cts: check_placement failed: $placement_report"
}
write_db $::env(BUILD_DIR)/cts.odb
write_def $::env(BUILD_DIR)/cts.def
