source $::env(FLOW_DIR)/load.tcl
set reports $::env(GATE_DIR)
file mkdir $reports
set block [ord::get_db_block]
set summary [open $reports/summary.txt w]
puts $summary "layout $::env(STAGE_IN)"
puts $summary "sdc $::env(SDC)"

# CONSTRAINTS
check_setup -verbose > $reports/check_setup.rpt
puts $summary "check_setup done"

# SUPPLY PINS
# Every supply pin of an instance must sit on a net of its own kind.
set faults [open $reports/supply_pins.rpt w]
set checked 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    incr checked
    set net [$iterm getNet]
    set pin "[$inst getName] [[$iterm getMTerm] getName]"
    if {$net eq "NULL"} {
      puts $faults "unconnected $pin"
    } elseif {[$net getSigType] ne $kind} {
      puts $faults "wrong_net $pin [$net getName]"
    }
  }
}
close $faults
puts $summary "supply_pins $checked"

# SUPPLY GRID
# Cells are still off their rows after global placement, so the grid is checked as at the
# floorplan, and each cell's own supply pins by the nets above.
foreach net {VDD VSS} {
  file delete $reports/power_grid_$net.rpt
  set failed [catch {check_power_grid -net $net -floorplanning \
    -error_file $reports/power_grid_$net.rpt} message]
  puts $summary "power_grid $net $failed"
}

# MACROS
set die [$block getDieArea]
set tech [[ord::get_db] getTech]
set grid [expr {[$tech hasManufacturingGrid] ? [$tech getManufacturingGrid] : 1}]
set macros [open $reports/macros.rpt w]
puts $macros "die [$die xMin] [$die yMin] [$die xMax] [$die yMax]"
puts $macros "grid $grid"
set count 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    puts $macros "macro [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus]\
      [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    incr count
  }
}
close $macros
puts $summary "macros $count"

# PLACEMENT
# The placer leaves standard cells off the sites until detailed placement, so they are taken
# out of this session's copy, and check_placement judges the macros and taps alone.
foreach net [$block getNets] {
  $net setDoNotTouch 0
}
set removed 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
    incr removed
  }
}
file delete $reports/placement.json
set failed [catch {check_placement -verbose -report_file_name $reports/placement.json} message]
puts $summary "placement $failed $removed"

# SHIFT CONSTRAINTS
# Read last, after every report, only to find objects that match nothing.
foreach sdc [concat $::env(GATE_EXTRA_SDC)] {
  read_sdc $sdc
  puts $summary "sdc $sdc"
}

puts $summary "complete"
close $summary
