source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/eco

set ::clock_tree_built 1
read_constraints
set_routing_layers -signal $min_route_layer-[lindex $signal_layers 1]
if {[info exists spine_clock_layers]} {
  set_routing_layers -signal $min_route_layer-[lindex $signal_layers 1] -clock $spine_clock_layers
}
file mkdir $reports

# VIOLATIONS ON THE ROUTED WIRES
# The routing stage's repair undoes a round that costs any slack, so a few pins can stay over
# their slew or load limit where a detour through the crowded middle region loaded a weak driver.
# The sign-off judges the limits with the test constants lifted, so they are lifted here too.
extract_for_timer $platform/rcx_patterns.rules
if {[info exists test_mode_port]} {
  unset_case_analysis [get_ports [list $scan_enable_port $test_mode_port]]
}
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set limit_report [sta::redirect_string_end]
set over {}
foreach line [split $limit_report "\n"] {
  if {[regexp {^(\S+)\s+[-\d.]+\s+[-\d.]+\s+(-[\d.]+)\s+\(VIOLATED\)} $line -> pin slack]} {
    lappend over $pin
  }
}
read_constraints

# SETUP BY THRESHOLD VOLTAGE
# An endpoint short of the margin at SS gets the RVT cells of its worst path swapped for the LVT
# cell of the same size, one at a time from the path's start, and each swap stays only if the
# endpoint keeps the hold margin at FF. A swap keeps the cell's footprint and pins, so no wire
# changes. The margin stands above zero since the sign-off's extraction read the top's inputs
# into the lanes 3 ps slower than the router's (cpe_top-route-6).
set eco_setup_margin [expr {[info exists eco_setup_margin] ? $eco_setup_margin : 5.0}]
set swaps {}
foreach path [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
    -group_path_count 10000 -endpoint_path_count 1 -sort_by_slack] {
  set end [get_property $path endpoint]
  foreach arrival [get_property $path points] {
    set pin [get_property $arrival pin]
    if {[get_property $end slack_max] >= $eco_setup_margin} {
      break
    }
    if {[get_property $pin direction] ne "output" || [get_property $pin is_port]} {
      continue
    }
    set inst [get_cells -of_objects $pin]
    set master [get_property $inst ref_name]
    if {![regexp {^(.*_ASAP7_75t)_R$} $master -> stem]} {
      continue
    }
    set faster [get_lib_cells -quiet */${stem}_L]
    if {![llength $faster] || [regexp {^(DFF|SDF|ICG|DLL|DHL)} $master]} {
      continue
    }
    replace_cell $inst [lindex $faster 0]
    if {[get_property $end slack_min] < $hold_margin} {
      replace_cell $inst [lindex [get_lib_cells */$master] 0]
    } else {
      lappend swaps [get_full_name $inst]
    }
  }
}
set short [llength [find_timing_paths -path_delay max -slack_max $eco_setup_margin \
  -group_path_count 10000 -endpoint_path_count 1]]
puts "eco: [llength $swaps] cells swapped to LVT, $short endpoints still short of\
  $eco_setup_margin ps at SS"

# Each net with a pin over its limit gets one buffer beside its loads, which then leaves the
# driver only the wire to that buffer.
set nets {}
foreach pin [lsort -unique $over] {
  set object [get_pins -quiet $pin]
  if {![llength $object]} {
    set object [get_ports -quiet $pin]
  }
  if {![llength $object]} {
    error "eco: $pin from the limit report is neither a pin nor a port"
  }
  set net [get_nets -of_objects $object]
  if {[get_full_name $net] ni [lmap known $nets {get_full_name $known}]} {
    lappend nets $net
  }
}
puts "eco: [llength [lsort -unique $over]] pins over their limits on [llength $nets] nets"

# SPINE TRIM
# The placement estimate put every lane's clock pins within a picosecond of each other, but the
# routed branches of the spine differ: on cpe_top-route-12, clk_half reached lanes 4 to 7 13 to
# 15 ps before clk_root, and lanes 0 to 3 within 3.4 ps. Each lane whose second clock of
# spine_trim_clocks reaches its pin more than spine_trim_threshold before the first at SS on the
# routed wires gets delay buffers ahead of that pin, one at a time, each of the cells of
# spine_trim_buffers that leaves the smallest difference, while one still brings it closer. Only
# the lane's pin waits: the top's own registers on that tap keep their arrival. The first clock
# never waits, since the lane's ports are timed on it: on cpe_top-route-16 a buffer ahead of lane
# 2's clk_root pin took 4.1 ps of setup from its dec_bits outputs and 3.1 ps of hold from its
# inputs.
proc eco_lane_arrival {lane pin} {
  return [get_property [get_pins [$lane getName]/$pin] arrival_max_rise]
}
set trim_lanes {}
if {[info exists spine_trim_clocks]} {
  lassign $spine_trim_clocks trim_first trim_second
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $lane_master} {
      continue
    }
    set difference [expr {[eco_lane_arrival $inst $trim_first] - [eco_lane_arrival $inst $trim_second]}]
    puts [format "eco: %s %s %.1f ps after %s" [$inst getName] $trim_first $difference $trim_second]
    if {$difference > $spine_trim_threshold} {
      lappend trim_lanes $inst
    } elseif {$difference < -$spine_trim_threshold} {
      puts [format "eco: %s %s is left %.1f ps early, since its ports are timed on it" \
        [$inst getName] $trim_first [expr {-$difference}]]
    }
  }
}

# Without a pin over its limit the routed database passes on unchanged, since writing it from
# this session after extraction would drop the router's patches.
if {![llength $nets] && ![llength $swaps] && ![llength $trim_lanes]} {
  set routed [file rootname $::env(STAGE_IN)]
  foreach suffix {odb def} {
    file copy -force $routed.$suffix $::env(BUILD_DIR)/eco.$suffix
    file mtime $::env(BUILD_DIR)/eco.$suffix [clock seconds]
  }
  file copy -force $routed/summary.txt $reports/summary.txt
  set summary [open $reports/summary.txt a]
  puts $summary "eco_buffers 0"
  puts $summary "eco_swaps 0"
  puts $summary "eco_trims 0"
  close $summary
  puts "eco: the routed database passes on unchanged"
  exit
}

remove_fillers
set fixed_insts {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend fixed_insts $inst
  }
}
global_route -start_incremental

set count 0
foreach net $nets {
  set loads [get_pins -of_objects $net -filter "direction == input"]
  set sum_x 0.0
  set sum_y 0.0
  foreach load $loads {
    lassign [[sta::sta_to_db_pin $load] getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  set x [expr {$sum_x / [llength $loads] / $dbu}]
  set y [expr {$sum_y / [llength $loads] / $dbu}]
  insert_buffer -buffer_cell $buffer_master -load_pins $loads -location [list $x $y] \
    -buffer_name eco_buffer_$count -net_name eco_net_$count
  puts "eco: [get_full_name $net] drives eco_buffer_$count at [format {%.1f %.1f} $x $y]\
    for [llength $loads] loads"
  incr count
}

set trim_nets {}
set trims 0
foreach inst $trim_lanes {
  set difference [expr {[eco_lane_arrival $inst $trim_first] - [eco_lane_arrival $inst $trim_second]}]
  set pin [expr {$difference > 0 ? $trim_second : $trim_first}]
  set iterm [$inst findITerm $pin]
  set tap [[lindex [lmap i [[$iterm getNet] getITerms] {
    if {[$i getIoType] ne "OUTPUT"} continue
    set i
  }] 0] getInst]
  lassign [$tap getLocation] x y
  set location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
  lappend trim_nets [get_nets -of_objects [get_pins [$inst getName]/$pin]]
  set remaining [expr {abs($difference)}]
  set waits 0
  while {$waits < 4} {
    set before [eco_lane_arrival $inst $pin]
    set name spine_trim_[expr {$trims + 1}]
    insert_buffer -buffer_cell [lindex $spine_trim_buffers 0] \
      -load_pins [get_pins [$inst getName]/$pin] -location $location -buffer_name $name \
      -net_name ${name}_out
    # The new buffer is the pin's driver now: the tool may add a number to the name given.
    set buffer [lindex [lmap i [[[$inst findITerm $pin] getNet] getITerms] {
      if {[$i getIoType] ne "OUTPUT"} continue
      $i getInst
    }] 0]
    set name [$buffer getName]
    set best ""
    foreach master $spine_trim_buffers {
      replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
      set left [expr {$remaining - ([eco_lane_arrival $inst $pin] - $before)}]
      if {$best eq "" || abs($left) < abs([lindex $best 1])} {
        set best [list $master $left]
      }
    }
    lassign $best master left
    if {abs($left) >= abs($remaining)} {
      # No buffer brings the pins closer: the pin goes back on the net it came from.
      set output [[$buffer findITerm Y] getNet]
      set input [[$buffer findITerm A] getNet]
      odb::dbInst_destroy $buffer
      $iterm connect $input
      odb::dbNet_destroy $output
      break
    }
    replace_cell [get_cells $name] [lindex [get_lib_cells */$master] 0]
    puts [format "eco: %s ahead of %s/%s, %.1f ps left" $master [$inst getName] $pin $left]
    set remaining $left
    incr trims
    incr waits
    set iterm [$inst findITerm $pin]
  }
  puts [format "eco: %s %s waits %d buffers, %.1f ps left" [$inst getName] $pin $waits $remaining]
}
lappend nets {*}$trim_nets

# Only the new buffers move. The cells that were there stay where they were routed. The
# router then runs even where only swaps were made, since this session's extraction left the
# routed wires without the router's own patches.
foreach inst $fixed_insts {
  $inst setPlacementStatus LOCKED
}
detailed_placement
foreach inst $fixed_insts {
  $inst setPlacementStatus PLACED
}

# The nets that lost or gained pins are routed again.
foreach net $nets {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getWire] ne "NULL"} {
    odb::dbWire_destroy [$db_net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer [lindex $signal_layers 1]
filler_placement $fill_cells
global_connect

# CHECKS
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
set placement_faults [catch {check_placement -verbose} placement_report]
set wiring_faults [check_wiring]
set drc_faults [drt::detailed_route_num_drvs]
if {$placement_faults || $drc_faults || $wiring_faults || $antenna_faults} {
  write_db $::env(BUILD_DIR)/eco_failed.odb
  error "eco: placement $placement_faults, router markers $drc_faults, wiring $wiring_faults,\
    antennas $antenna_faults"
}
write_db $::env(BUILD_DIR)/eco.odb
write_def $::env(BUILD_DIR)/eco.def

# REPORTS
extract_for_timer $platform/rcx_patterns.rules
stage_reports eco $reports
set summary [open $reports/summary.txt a]
puts $summary "eco_buffers $count"
puts $summary "eco_swaps [llength $swaps]"
puts $summary "eco_trims $trims"
puts $summary "drc $drc_faults"
close $summary
