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
set sram_buffers {}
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
  lappend sram_buffers [$buffer getName]
  incr count
}
global_connect

# CLOCK BALANCE
source $::env(FLOW_DIR)/balance.tcl
if {[info exists balance_clocks]} {
  balance_clocks $balance_clocks $balance_buffer
}

# SRAM LEAD
if {[info exists sram_lead]} {
  sram_leads [lindex $sram_lead 0] $sram_buffers [lindex $sram_lead 1] [lindex $sram_lead 2] \
    $sram_lead_cells $sram_lead_buffers
}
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
read_constraints
estimate_parasitics -placement
stage_reports cts_tree $::env(BUILD_DIR)/cts/tree

# TEST CONTROLS
# The scan stage keeps its enable tree from repair. At the top that tree's upper nets span the
# die and reach SE pins with edges of 490 ps at SS against a limit of 320 (cpe_top-route-1), and
# the copies of the correctors' clock gates reach the test-mode net far from where it was
# buffered (367 ps at a copy's SE pin at sign-off). A level can have both repaired once
# everything is placed. The constants of the functional mode are lifted for that repair, since
# sign-off judges these nets' edges in every mode, and every other net is held: opened to all
# nets, the repair buffered the crowded middle region too, and detailed routing there no longer
# converged (cpe_top-route-2).
proc test_control_nets {block ports} {
  set nets {}
  set queue [lmap port $ports {[$block findBTerm $port] getNet}]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    if {$net eq "NULL" || $net in $nets} {
      continue
    }
    lappend nets $net
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV|HB)} [$master getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal]} {
            lappend queue [$output getNet]
          }
        }
      }
    }
  }
  return $nets
}

if {[info exists test_control_repair] && $test_control_repair} {
  set open [test_control_nets $block [list $scan_enable_port $test_mode_port]]
  foreach net $open {
    $net setDoNotTouch 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        [$iterm getInst] setDoNotTouch 0
      }
    }
  }
  set held {}
  foreach net [$block getNets] {
    if {$net ni $open && ![$net isDoNotTouch]} {
      $net setDoNotTouch 1
      lappend held $net
    }
  }
  unset_case_analysis [get_ports [list $scan_enable_port $test_mode_port]]
  repair_design -max_wire_length $max_wire_length -max_utilization $max_utilization
  foreach net $held {
    $net setDoNotTouch 0
  }
  read_constraints
  puts "cts: [llength $open] test control nets repaired with [llength $held] other nets held"
}

# REPAIR
# Where a level lets hold take setup slack, hold is repaired in full on paths that then miss
# setup, since a setup miss costs speed and a hold miss costs the part.
set hold_options {}
if {[info exists hold_takes_setup] && $hold_takes_setup} {
  lappend hold_options -allow_setup_violations
}
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
with_hold_buffers {
  repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization {*}$hold_options
}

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
