source $::env(FLOW_DIR)/load.tcl
source $::env(FLOW_DIR)/corners.tcl
source $::env(FLOW_DIR)/report.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $::env(BUILD_DIR)/reports
file mkdir $reports

# SATURATING SLIP COUNTS, IN METAL ONLY
# Each lane's count stops at all ones: the increment takes slip_seen AND NOT all-ones in place of
# slip_seen. The flops give QN, so a four-input NOR of four count outputs is the AND of those
# bits, and the patch is four NOR4, a NAND4 for not-all-ones, an inverter for slip_seen and a
# NAND2 whose output stands in for slip_seen's QN. Only spare gates are used, and only their
# connections change, so no cell moves and the base layers stay as they are.
set trial_lanes 8
set trial_bits 16
set registers [dict create]
foreach inst [$block getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^u_slip_detect\.(slip_count|slip_seen)\[(\d+)\]\$} $name -> kind index]} {
    dict set registers $kind $index $inst
  }
}

proc register {kind index} {
  global registers
  if {![dict exists $registers $kind $index]} {
    error "trial: no register u_slip_detect.$kind\[$index\]"
  }
  return [dict get $registers $kind $index]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "trial: [$inst getName] drives no net"
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Free spare gates of one cell, nearest first.
proc take_spares {stem count x y} {
  global block used
  set found {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match spare_* $name] || [dict exists $used $name]} {
      continue
    }
    if {![string match ${stem}_ASAP7_75t_* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [centre $inst] cx cy
    lappend found [list [expr {hypot($cx - $x, $cy - $y)}] $inst]
  }
  set found [lsort -real -index 0 $found]
  if {[llength $found] < $count} {
    error "trial: only [llength $found] free $stem spares"
  }
  set taken {}
  foreach entry [lrange $found 0 [expr {$count - 1}]] {
    set inst [lindex $entry 1]
    dict set used [$inst getName] 1
    lappend taken $inst
  }
  return $taken
}

# Spares and their tie nets are dont_touch, which is lifted for the change and set again.
proc rewire {inst pin net} {
  global touched
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  set held [$inst isDoNotTouch]
  $inst setDoNotTouch 0
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    set old_held [$old isDoNotTouch]
    $old setDoNotTouch 0
    $iterm disconnect
    $old setDoNotTouch $old_held
  }
  $iterm connect $net
  $inst setDoNotTouch $held
  dict set touched [$net getName] 1
}

proc new_net {name} {
  global block touched
  set net [odb::dbNet_create $block $name]
  dict set touched $name 1
  return $net
}

set used [dict create]
set touched [dict create]
set patch_cells {}
set farthest 0.0
for {set lane 0} {$lane < $trial_lanes} {incr lane} {
  set bits {}
  set sum_x 0
  set sum_y 0
  for {set bit 0} {$bit < $trial_bits} {incr bit} {
    set flop [register slip_count [expr {$lane * $trial_bits + $bit}]]
    lappend bits [output_net $flop]
    lassign [centre $flop] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / $trial_bits}]
  set y [expr {$sum_y / $trial_bits}]
  set seen_flop [register slip_seen $lane]
  set seen_n [output_net $seen_flop]

  # The functional loads of slip_seen's QN move to the patch; a scan input keeps it.
  set loads {}
  foreach iterm [$seen_n getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
      lappend loads $iterm
    }
  }
  if {![llength $loads]} {
    error "trial: slip_seen of lane $lane has no functional load"
  }

  set nors [take_spares NOR4xp75 4 $x $y]
  lassign [take_spares NAND4xp75 1 $x $y] nand4
  lassign [take_spares INVx2 1 $x $y] inverter
  lassign [take_spares NAND2x1 1 $x $y] nand2
  set prefix trial_lane_${lane}
  set groups {}
  foreach nor $nors index {0 1 2 3} {
    set group [new_net ${prefix}_all_ones_$index]
    foreach pin {A B C D} bit [lrange $bits [expr {4 * $index}] [expr {4 * $index + 3}]] {
      rewire $nor $pin $bit
    }
    rewire $nor Y $group
    lappend groups $group
  }
  set not_all [new_net ${prefix}_not_all_ones]
  foreach pin {A B C D} group $groups {
    rewire $nand4 $pin $group
  }
  rewire $nand4 Y $not_all
  set seen [new_net ${prefix}_seen]
  rewire $inverter A $seen_n
  rewire $inverter Y $seen
  set gated_n [new_net ${prefix}_seen_gated_n]
  rewire $nand2 A $seen
  rewire $nand2 B $not_all
  rewire $nand2 Y $gated_n
  foreach iterm $loads {
    rewire [$iterm getInst] [[$iterm getMTerm] getName] $gated_n
  }
  foreach inst [concat $nors [list $nand4 $inverter $nand2]] {
    lassign [centre $inst] cx cy
    set farthest [expr {max($farthest, hypot($cx - $x, $cy - $y) / $dbu)}]
    lappend patch_cells [$inst getName]
  }
  puts "trial: lane $lane count from [llength $bits] flops, [llength $loads] loads of slip_seen\
    moved, spares [join [lmap inst [concat $nors [list $nand4 $inverter $nand2]] {$inst getName}] " "]"
}
puts "trial: [llength $patch_cells] spare gates used, the farthest [format %.1f $farthest] um from\
  its counter, [dict size $touched] nets touched"

# ROUTING
# Only the touched nets are routed again, around the cells and fill as they stand.
set_routing_layers -signal $min_route_layer-[lindex $signal_layers 1]
global_route -start_incremental
dict for {name flag} $touched {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_route -end_incremental
detailed_route -output_drc $reports/drc.rpt -bottom_routing_layer $min_route_layer \
  -top_routing_layer [lindex $signal_layers 1]

# CHECKS
set antenna_faults [check_antennas -report_file $reports/antenna.rpt]
set placement_faults [catch {check_placement -verbose} placement_report]
set wiring_faults [check_wiring]
set drc_faults [drt::detailed_route_num_drvs]
if {$placement_faults || $drc_faults || $wiring_faults || $antenna_faults} {
  write_db $::env(BUILD_DIR)/trial_failed.odb
  error "trial: placement $placement_faults, router markers $drc_faults, wiring $wiring_faults,\
    antennas $antenna_faults"
}
write_db $::env(BUILD_DIR)/cpe_top.odb
write_def $::env(BUILD_DIR)/cpe_top.def

# TIMING
set ::clock_tree_built 1
read_constraints
extract_for_timer $platform/rcx_patterns.rules
read_constraints
stage_reports trial $reports
foreach scene {ss ff} side {max min} {
  report_checks -path_delay $side -scenes $scene -through [get_nets trial_lane_*_seen_gated_n] \
    -group_path_count 8 -digits 1 > $reports/patch_${scene}.rpt
}
set summary [open $reports/summary.txt a]
puts $summary "patch_cells [llength $patch_cells]"
puts $summary "patch_nets [dict size $touched]"
puts $summary "patch_farthest_um [format %.1f $farthest]"
puts $summary "drc $drc_faults"
close $summary
