# The top's clocks run down the spine between the lane column and the logic column as matched
# trunks, one for each clock of spine_clocks, each a one-dimensional H-tree with equal branches
# to the lanes. Lanes, divider gates and sinks are found from the constraints and the netlist. A
# tap at each lane drives the lane's clock pin. The top's own registers near that lane hang on
# the tap behind a buffer of its own, and so does each of its clock gates, so that the lane's pin
# sees a light load and each group can be delayed to the lane's insertion after the tree is built.
set spine_block [ord::get_db_block]
set spine_dbu [$spine_block getDbUnitsPerMicron]

proc spine_um {value} {
  return [expr {round($value * $::spine_dbu)}]
}

proc spine_buffer {master name x y input} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
  $inst setPlacementStatus PLACED
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  return $output
}

proc spine_net_of {clock} {
  set block [ord::get_db_block]
  set source [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
  set port [$block findBTerm $source]
  if {$port ne "NULL"} {
    return [$port getNet]
  }
  set slash [string last / $source]
  set inst [$block findInst [string range $source 0 [expr {$slash - 1}]]]
  return [[$inst findITerm [string range $source [expr {$slash + 1}] end]] getNet]
}

proc spine_iterms {net direction} {
  return [lmap iterm [$net getITerms] {
    if {[$iterm getIoType] ne $direction} continue
    set iterm
  }]
}

proc spine_iterms_of {inst direction} {
  return [lmap iterm [$inst getITerms] {
    if {[$iterm getIoType] ne $direction || [$iterm getNet] eq "NULL"} continue
    set iterm
  }]
}

# A gate whose registers lie partly far from the rest, more than spine_gate_reach in y from their
# median, gets a copy for those, with the same inputs, so that neither tree has to span both
# places. Returns the clock pin and gated net of each, the clock pins still unconnected.
proc spine_split_gate {inst clock_iterm} {
  set gated [[lindex [spine_iterms_of $inst OUTPUT] 0] getNet]
  set loads [spine_iterms $gated INPUT]
  set ys [lsort -integer [lmap load $loads {lindex [$load getAvgXY] 2}]]
  set median [lindex $ys [expr {[llength $ys] / 2}]]
  set far [lmap load $loads {
    if {abs([lindex [$load getAvgXY] 2] - $median) <= [spine_um $::spine_gate_reach]} continue
    set load
  }]
  set gates [list [list $clock_iterm $gated]]
  if {![llength $far]} {
    return $gates
  }
  set block [ord::get_db_block]
  set name spine_gate_copy_[incr ::spine_gate_copies]
  set copy [odb::dbInst_create $block [$inst getMaster] $name]
  set output [odb::dbNet_create $block ${name}_out]
  $output setSigType CLOCK
  foreach iterm [$inst getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL"} {
      [$copy findITerm $pin] connect $output
    } elseif {[$iterm getIoType] eq "INPUT" && $iterm ne $clock_iterm && [$iterm getNet] ne "NULL"} {
      [$copy findITerm $pin] connect [$iterm getNet]
    }
  }
  foreach load $far {
    $load disconnect
    $load connect $output
  }
  puts "spine: [$inst getName] gets $name for [llength $far] of its [llength $loads] loads"
  lappend gates [list [$copy findITerm [[$clock_iterm getMTerm] getName]] $output]
  return $gates
}

# Gates on the spine take the stronger gate cell where its pins are the same.
proc spine_swap_gate {inst} {
  set master [[ord::get_db] findMaster $::spine_gate_master]
  set pins [lsort [lmap mterm [[$inst getMaster] getMTerms] {$mterm getName}]]
  if {$pins eq [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]} {
    $inst swapMaster $master
  }
}

proc spine_pin {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

# Repeaters every spine_repeat at most along a straight wire, in equal steps.
proc spine_wire {name x from to input} {
  set steps [expr {int(ceil(abs($to - $from) / double([spine_um $::spine_repeat])))}]
  for {set step 1} {$step < $steps} {incr step} {
    set y [expr {$from + ($to - $from) * $step / $steps}]
    set input [spine_buffer $::spine_buffer ${name}_repeater_$step $x $y $input]
  }
  return $input
}

# A node lies halfway between its two branches, a leaf at its lane's clock pin.
proc spine_node_y {leaves} {
  if {[llength $leaves] == 1} {
    return [lindex $leaves 0 1]
  }
  set half [expr {[llength $leaves] / 2}]
  return [expr {([spine_node_y [lrange $leaves 0 $half-1]] + \
    [spine_node_y [lrange $leaves $half end]]) / 2}]
}

# Each branch has a buffer of its own at its node, so that both halves of a node see equal
# loads. Returns the tap nets as a dictionary from leaf index to net.
proc spine_branch {clock x path from leaves input} {
  set prefix spine_$clock
  set y [spine_node_y $leaves]
  set wire [expr {$path eq "" ? "${prefix}_trunk" : "${prefix}_branch_$path"}]
  set input [spine_wire $wire $x $from $y $input]
  if {[llength $leaves] == 1} {
    lassign [lindex $leaves 0] index pin_y
    set tap_x [dict get $::spine_tap_x_of $clock]
    return [list $index [spine_buffer $::spine_buffer ${prefix}_tap_$index $tap_x $pin_y $input]]
  }
  set half [expr {[llength $leaves] / 2}]
  set taps {}
  foreach side {0 1} part [list [lrange $leaves 0 $half-1] [lrange $leaves $half end]] {
    set branch [spine_buffer $::spine_buffer ${prefix}_branch_$path$side $x $y $input]
    lappend taps {*}[spine_branch $clock $x $path$side $y $part $branch]
  }
  return $taps
}

# The leaf whose pin is nearest in y.
proc spine_nearest {y} {
  set index 0
  foreach leaf $::leaves {
    if {abs($y - [lindex $leaf 1]) < abs($y - [lindex $::leaves $index 1])} {
      set index [lindex $leaf 0]
    }
  }
  return $index
}

# Clock arrival at a pin at the slow scene.
proc spine_arrival {pin} {
  return [get_property $pin arrival_max_rise]
}

proc spine_mean {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [spine_arrival $pin]}]
  }
  return [expr {$total / [llength $pins]}]
}

# Delay buffers go in ahead of a pin, one at a time, until the mean arrival at the measured pins
# is within half of the last buffer's delay of the target. Returns the number of buffers.
proc spine_delay_line {pin target name measured {buffer ""}} {
  if {$buffer eq ""} {
    set buffer $::spine_delay_buffer
  }
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set location [list [expr {$x / double($::spine_dbu)}] [expr {$y / double($::spine_dbu)}]]
  set count 0
  set step 15.0
  set arrival [spine_mean $measured]
  while {$target - $arrival > $step / 2 && $count < 32} {
    insert_buffer -buffer_cell $buffer -load_pins $pin -location $location \
      -buffer_name ${name}_$count -net_name ${name}_$count
    estimate_parasitics -placement
    set later [spine_mean $measured]
    set step [expr {max($later - $arrival, 1.0)}]
    set arrival $later
    incr count
  }
  return $count
}

# LANES
# Leaves are ordered from north to south, at the y of each lane's pin on the first spine clock.
set lanes {}
set spine_x 0
foreach inst [$spine_block getInsts] {
  if {[[$inst getMaster] getName] eq $lane_master} {
    lappend lanes $inst
    set spine_x [expr {max($spine_x, [[$inst getBBox] xMax])}]
  }
}
set spine_nets [dict create]
foreach clock $spine_clocks {
  dict set spine_nets $clock [spine_net_of $clock]
}
set leaves {}
foreach iterm [spine_iterms [dict get $spine_nets [lindex $spine_clocks 0]] INPUT] {
  if {[[[$iterm getInst] getMaster] getName] eq $lane_master} {
    lassign [$iterm getAvgXY] found x y
    lappend leaves [list [$iterm getInst] $y]
  }
}
set leaves [lsort -integer -decreasing -index 1 $leaves]
set lanes [lmap leaf $leaves {lindex $leaf 0}]
set leaves [lmap leaf $leaves index [lsearch -all $leaves *] {list $index [lindex $leaf 1]}]
if {[llength $lanes] == 0} {
  error "spine: no $lane_master on [lindex $spine_clocks 0]"
}

# SOURCES
# A clock from a port enters through one buffer at its pin. The gates of the generated clocks
# hang on that entry net and move to the heads of their trunks, beside the buffer that drives
# each trunk. The port's own trunk has delay buffers there in place of a gate.
set die [$spine_block getDieArea]
set head_y [expr {[$die yMax] - [spine_um $spine_head_depth]}]
set gates [dict create]
set entry_port ""
foreach clock $spine_clocks offset $spine_trunk_x {
  dict set spine_trunk_x_of $clock [expr {$spine_x + [spine_um $offset]}]
  dict set spine_tap_x_of $clock [expr {$spine_x + [spine_um $spine_tap_x]}]
  set net [dict get $spine_nets $clock]
  set driver [lindex [spine_iterms $net OUTPUT] 0]
  if {$driver ne ""} {
    dict set gates [$driver getInst] $clock
  } elseif {[llength [$net getBTerms]]} {
    set entry_port [lindex [$net getBTerms] 0]
    set entry_clock $clock
  }
}
if {$entry_port eq "" || [dict size $gates] == 0} {
  error "spine: $spine_clocks need one clock from a port and others generated on gates"
}

set port_net [$entry_port getNet]
set clock_loads [dict create $entry_clock {}]
set port_loads [spine_iterms $port_net INPUT]
foreach iterm $port_loads {
  $iterm disconnect
}
set pin_x [[$entry_port getBBox] xCenter]
set entry [spine_buffer $spine_buffer spine_${entry_clock}_entry $pin_x $head_y $port_net]
foreach iterm $port_loads {
  set inst [$iterm getInst]
  if {![dict exists $gates $inst]} {
    dict lappend clock_loads $entry_clock $iterm
    continue
  }
  $iterm connect $entry
  spine_swap_gate $inst
  set x [dict get $spine_trunk_x_of [dict get $gates $inst]]
  $inst setLocation [expr {$x - 2 * [[$inst getMaster] getWidth]}] $head_y
  $inst setPlacementStatus PLACED
}

# TRUNKS
set trunk_inputs [dict create]
set spine_taps [dict create]
foreach clock $spine_clocks {
  set x [dict get $spine_trunk_x_of $clock]
  set input [dict get $spine_nets $clock]
  if {$clock eq $entry_clock} {
    set input $entry
  } else {
    dict set clock_loads $clock [spine_iterms $input INPUT]
    foreach iterm [dict get $clock_loads $clock] {
      $iterm disconnect
    }
  }
  set input [spine_buffer $spine_buffer spine_${clock}_head $x $head_y $input]
  dict set spine_taps $clock [spine_branch $clock $x "" $head_y $leaves $input]
  dict set trunk_inputs $clock [spine_pin [lindex [spine_iterms $input INPUT] 0]]
}

# SINKS
# A lane's pin goes on its tap. Every other sink goes to the lane whose pin is nearest in y. Its
# registers hang on one group net behind a buffer on the tap, and each of its clock gates moves
# to the middle of the registers it clocks and hangs on the tap behind a feed buffer.
set registers [dict create]
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}
set spine_groups {}
set spine_tree_nets {}
set spine_lane_pins [dict create]
set spine_gate_copies 0
set spine_gate_feeds 0
set spine_gate_groups 0
foreach clock $spine_clocks {
  set groups [dict create]
  foreach iterm [dict get $clock_loads $clock] {
    set inst [$iterm getInst]
    if {[[$inst getMaster] getName] eq $lane_master} {
      set index [lsearch -exact $lanes $inst]
      $iterm connect [dict get $spine_taps $clock $index]
      dict set spine_lane_pins $clock $index [[$iterm getMTerm] getName]
      continue
    }
    if {[dict exists $registers [string map {\\ {}} [$inst getName]]]} {
      lassign [$iterm getAvgXY] found x y
      dict lappend groups [spine_nearest $y] $iterm
      continue
    }
    spine_swap_gate $inst
    foreach gate [spine_split_gate $inst $iterm] {
      lassign $gate gate_iterm gated
      set loads [spine_iterms $gated INPUT]
      set sum_x 0
      set sum_y 0
      foreach load $loads {
        lassign [$load getAvgXY] found x y
        incr sum_x $x
        incr sum_y $y
      }
      set y [expr {$sum_y / [llength $loads]}]
      set gate_inst [$gate_iterm getInst]
      $gate_inst setLocation [expr {$sum_x / [llength $loads]}] $y
      $gate_inst setPlacementStatus PLACED
      set index [spine_nearest $y]
      # The gate hangs on the tap behind a buffer of its own beside it, so that its wire does
      # not load the lane's pin on the same tap.
      set tap [dict get $spine_taps $clock $index]
      lassign [[lindex [spine_iterms $tap OUTPUT] 0] getAvgXY] found tap_x tap_y
      set feed_name spine_${clock}_gate_feed_[incr spine_gate_feeds]
      $gate_iterm connect [spine_buffer $spine_delay_buffer $feed_name $tap_x $tap_y $tap]
      lappend spine_tree_nets [$gated getName]
      lappend spine_groups [list $clock $index [get_pins $feed_name/A] $gated [$gate_inst getName] \
        spine_${clock}_gate_[incr spine_gate_groups]]
    }
  }
  dict for {index iterms} $groups {
    set tap [dict get $spine_taps $clock $index]
    lassign [[lindex [spine_iterms $tap OUTPUT] 0] getAvgXY] found x y
    set name spine_${clock}_registers_$index
    set net [spine_buffer $spine_delay_buffer $name $x $y $tap]
    foreach iterm $iterms {
      $iterm connect $net
    }
    lappend spine_tree_nets [$net getName]
    lappend spine_groups [list $clock $index [get_pins $name/A] $net $name $name]
  }
}

# LANE TAP GATES
# A clock of spine_tap_gates reaches each lane's pin through a copy of its divider gate beside
# the lane's tap of the entry clock, in place of a tap of its own trunk. Both pins then share
# the trunk down to that tap, and differ by one gate. Each copy keeps the gate's name with the
# lane's index added, so that the constraints' generated clock takes in every copy.
if {[info exists spine_tap_gates]} {
  foreach clock $spine_tap_gates {
    set gate ""
    dict for {inst gated} $gates {
      if {$gated eq $clock} {
        set gate $inst
      }
    }
    if {$gate eq "" || ![dict exists $spine_lane_pins $clock]} {
      error "spine: $clock has no divider gate or no lane pin for its tap gates"
    }
    dict for {index pin} [dict get $spine_lane_pins $clock] {
      set lane [lindex $lanes $index]
      set lane_iterm [$lane findITerm $pin]
      $lane_iterm disconnect
      set root_tap [dict get $spine_taps $entry_clock $index]
      lassign [[lindex [spine_iterms $root_tap OUTPUT] 0] getAvgXY] found tap_x tap_y
      set name [$gate getName]_lane_$index
      set copy [odb::dbInst_create $spine_block [$gate getMaster] $name]
      set output [odb::dbNet_create $spine_block ${name}_out]
      $output setSigType CLOCK
      foreach iterm [$gate getITerms] {
        set mterm [[$iterm getMTerm] getName]
        if {[$iterm getNet] eq "NULL" || [[$iterm getNet] isSpecial]} {
          continue
        }
        if {[$iterm getIoType] eq "OUTPUT"} {
          [$copy findITerm $mterm] connect $output
        } elseif {[$iterm getNet] eq $entry} {
          [$copy findITerm $mterm] connect $root_tap
        } else {
          [$copy findITerm $mterm] connect [$iterm getNet]
        }
      }
      $copy setLocation [expr {$tap_x + [spine_um 1.0]}] $tap_y
      $copy setPlacementStatus PLACED
      $lane_iterm connect $output
      puts "spine: $name gates $clock for [$lane getName] at its $entry_clock tap"
    }
    dict unset spine_lane_pins $clock
  }
}

# Branches that end in lanes with no sinks on a clock are taken off again, from the tap up.
set pruned 1
while {$pruned} {
  set pruned 0
  set unloaded {}
  foreach inst [$spine_block getInsts] {
    if {[string match spine_* [$inst getName]] && [$inst findITerm Y] ne "NULL"} {
      set net [[$inst findITerm Y] getNet]
      if {[llength [spine_iterms $net INPUT]] == 0} {
        lappend unloaded $inst $net
      }
    }
  }
  foreach {inst net} $unloaded {
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $net
    set pruned 1
  }
}
foreach clock $spine_clocks {
  dict for {index net} [dict get $spine_taps $clock] {
    if {[$spine_block findNet spine_${clock}_tap_${index}_out] eq "NULL"} {
      dict unset spine_taps $clock $index
    }
  }
}

# OTHER CLOCKS
# Clocks outside the spine get trees of the stock kind from their source nets.
foreach clock [all_clocks] {
  set name [get_name $clock]
  if {$name ni $spine_clocks && [llength [get_property $clock sources]]} {
    lappend spine_tree_nets [[spine_net_of $name] getName]
  }
}
detailed_placement

# HEAD DELAY
# The port's trunk waits behind delay buffers at its head until its mean arrival at the lanes'
# pins is within half a buffer of the latest gated trunk's, so that each lane sees its clock
# pins together. The lanes' pins, not the trunks' inputs, are measured, since the taps carry
# unequal loads. The buffers are the fastest delay cells, for the finest steps.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
proc spine_lane_clock_pins {clock} {
  set pins {}
  dict for {index pin} [dict get $::spine_lane_pins $clock] {
    lappend pins [get_pins [[lindex $::lanes $index] getName]/$pin]
  }
  return $pins
}
set latest 0.0
foreach clock $spine_clocks {
  if {$clock ne $entry_clock && [dict exists $spine_lane_pins $clock]} {
    set latest [expr {max($latest, [spine_mean [spine_lane_clock_pins $clock]])}]
  }
}
set delays [spine_delay_line [get_pins spine_${entry_clock}_head/A] $latest \
  spine_${entry_clock}_head_delay [spine_lane_clock_pins $entry_clock] $spine_head_delay_buffer]
foreach clock $spine_clocks {
  if {[$spine_block findInst spine_${clock}_head] eq "NULL"} {
    puts "spine: $clock trunk taken off, since its lanes take tap gates and it has no other sinks"
    continue
  }
  set arrival [spine_arrival [dict get $trunk_inputs $clock]]
  set pins [expr {[dict exists $spine_lane_pins $clock] ?
    [format "%.1f" [spine_mean [spine_lane_clock_pins $clock]]] : "-"}]
  puts "spine: $clock trunk from [format %.1f $arrival] ps, [dict size [dict get $spine_taps $clock]]\
    taps, lane pins at $pins ps"
}
puts "spine: $delays delay buffers ahead of the $entry_clock trunk"
foreach group $spine_groups {
  lassign $group clock index pin net name label
  puts "spine: $name on the $clock tap of [[lindex $lanes $index] getName]"
}

# LANE INSERTION
# The lane's timing view gives the delay from each clock pin to its latest register as its
# max_clock_tree_path table. The first entry, for the sharpest edge, is taken.
proc spine_lane_insertion {pin} {
  foreach file [concat $::env(MACRO_LIBS)] {
    set handle [open $file]
    set text [read $handle]
    close $handle
    set cell [string first "cell (\"$::lane_master\")" $text]
    if {$cell < 0} {
      continue
    }
    set start [string first "pin(\"$pin\")" $text $cell]
    set end [string first "pin(" $text [expr {$start + 1}]]
    set table [string first max_clock_tree_path $text $start]
    if {$start < 0 || $table < 0 || ($end >= 0 && $table > $end)} {
      error "spine: no max_clock_tree_path on pin $pin of $::lane_master in $file"
    }
    regexp -start $table {values\("([-0-9.eE]+)} $text -> value
    return $value
  }
  error "spine: no timing view of $::lane_master in MACRO_LIBS"
}

# Register clock pins behind a clock net, through the tree's buffers and gates, and the clock
# pins of macros there, each list by itself.
proc spine_sinks {net} {
  set registers {}
  set macros {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [spine_iterms $net INPUT] {
      set inst [$iterm getInst]
      if {[[$inst getMaster] isBlock]} {
        lappend macros $iterm
      } elseif {[dict exists $::registers [string map {\\ {}} [$inst getName]]]} {
        lappend registers [spine_pin $iterm]
      } else {
        foreach output [spine_iterms_of $inst OUTPUT] {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return [list $registers $macros]
}

# A group whose own tree is slower than the lane's moves up its lane's branch, one node at a
# time and three at most, while its registers are later than the target by more than 15 ps and
# each move gains. It hangs there on a hook buffer placed at the node, so that the shared branch
# sees one more pin and none of the group's wire. Returns the number of nodes.
proc spine_hang_earlier {pin target pins hook_name} {
  set iterm [sta::sta_to_db_pin $pin]
  set hook ""
  set levels 0
  set mean [spine_mean $pins]
  while {$mean - $target > 15.0 && $levels < 3} {
    set input [expr {$hook eq "" ? $iterm : [$hook findITerm A]}]
    set net [$input getNet]
    set driver [[lindex [spine_iterms $net OUTPUT] 0] getInst]
    set parent [[$driver findITerm A] getNet]
    set above [lindex [spine_iterms $parent OUTPUT] 0]
    if {$above eq "" || ![string match spine_*_branch_* [[$above getInst] getName]]} {
      break
    }
    lassign [[$above getInst] getLocation] x y
    if {$hook eq ""} {
      set output [spine_buffer $::spine_buffer $hook_name $x $y $parent]
      set hook [[ord::get_db_block] findInst $hook_name]
      $iterm disconnect
      $iterm connect $output
    } else {
      $input disconnect
      $input connect $parent
      $hook setLocation $x $y
    }
    estimate_parasitics -placement
    set moved [spine_mean $pins]
    if {$moved >= $mean} {
      if {$levels == 0} {
        set output [[$hook findITerm Y] getNet]
        $iterm disconnect
        $iterm connect $net
        odb::dbInst_destroy $hook
        odb::dbNet_destroy $output
      } else {
        [$hook findITerm A] disconnect
        [$hook findITerm A] connect $net
        lassign [$driver getLocation] x y
        $hook setLocation $x $y
      }
      estimate_parasitics -placement
      break
    }
    set mean $moved
    incr levels
  }
  return $levels
}

proc spine_target {index pin insertion} {
  set lane [lindex $::lanes $index]
  return [expr {[spine_arrival [get_pins [$lane getName]/$pin]] + $insertion}]
}

# GROUP DELAYS
# After the tree, each group's registers are brought to the insertion of its lane's registers:
# the arrival at the lane's pin on the first spine clock plus the lane's own insertion there.
# SRAMs behind a group then wait for their registers less sram_clock_lead, as in the lane.
proc spine_delays {} {
  set first [dict get $::spine_lane_pins [lindex $::spine_clocks 0] 0]
  set insertion [spine_lane_insertion $first]
  unset_timing_derate
  estimate_parasitics -placement

  # Moves up come first, since they change the loads on the branches and so the targets.
  set moves [dict create]
  foreach group $::spine_groups {
    lassign $group clock index pin net name label
    lassign [spine_sinks $net] pins macros
    if {![llength $pins]} {
      error "spine: no register behind $name"
    }
    dict set moves $name [spine_hang_earlier $pin [spine_target $index $first $insertion] $pins \
      ${label}_hook]
  }

  estimate_parasitics -placement
  set worst 0.0
  foreach group $::spine_groups {
    lassign $group clock index pin net name label
    lassign [spine_sinks $net] pins macros
    set goal [spine_target $index $first $insertion]
    set delays [spine_delay_line $pin $goal ${label}_delay $pins]
    set mean [spine_mean $pins]
    set worst [expr {max($worst, abs($mean - $goal))}]
    puts "spine: $name, [llength $pins] registers at [format %.1f $mean] ps, [dict get $moves $name]\
      nodes up and $delays delay buffers, lane [[lindex $::lanes $index] getName] at\
      [format %.1f $goal] ps"

    set buffers [dict create]
    foreach iterm $macros {
      dict lappend buffers [[lindex [spine_iterms [$iterm getNet] OUTPUT] 0] getInst] \
        [spine_pin $iterm]
    }
    dict for {buffer clock_pins} $buffers {
      set buffer_name [$buffer getName]
      set delays [spine_delay_line [get_pins $buffer_name/A] \
        [expr {$mean - $::sram_clock_lead}] ${buffer_name}_delay $clock_pins]
      puts "spine: $buffer_name, [llength $clock_pins] macro clock pins at\
        [format %.1f [spine_mean $clock_pins]] ps after $delays delay buffers"
    }
  }
  set arrivals [lmap lane $::lanes {spine_arrival [get_pins [$lane getName]/$first]}]
  puts "spine: lane pins $first at [format %.1f [tcl::mathfunc::min {*}$arrivals]] to\
    [format %.1f [tcl::mathfunc::max {*}$arrivals]] ps, lane insertion $insertion ps,\
    largest group offset [format %.1f $worst] ps"
}
