source $::env(FLOW_DIR)/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]

proc net_of {block inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# SWAP FLOPS
# Each plain flop is rebuilt as its scan twin under the same name, because the twin has two more
# pins and a master swap refuses that.
set scan_enable [port_net $block $scan_enable_port]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master_name -> base suffix]} {
    continue
  }
  set twin [$db findMaster "[dict get $scan_flop_map $base]$suffix"]
  set name [$inst getName]
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      lappend pins [[$iterm getMTerm] getName] $net
    }
  }
  set group [$inst getGroup]
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
  if {$group ne "NULL"} {
    $group addInst $flop
  }
  foreach {pin net} $pins {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SE] connect $scan_enable
  incr swapped
}
global_connect
puts "scan: $swapped flops swapped"

# FIRST PLACEMENT
global_placement -density $place_density -random_seed $place_seed
source $::env(FLOW_DIR)/macro_exit.tcl
macro_exit $macro_halo

# CHAIN ORDER
# Each group of clocks gets its own chains. Its flops are sorted by clock first, in the order
# that the group names them, and then cut into equal bands, so that a chain changes clock only
# where a band holds the end of one clock and the start of the next. Within a band each clock's
# flops are ordered by height: they run west on their upper half and back east on their lower
# half, in columns that snake up and down, so that a chain starts and ends near the east edge.
set column [expr {round(5.0 * [$block getDbUnitsPerMicron])}]

proc snake {flops column direction} {
  set keyed {}
  foreach flop $flops {
    lassign $flop inst x y
    set col [expr {$x / $column}]
    set rank [expr {$direction > 0 ? $col : -$col}]
    set height [expr {($col % 2) ? -$y : $y}]
    lappend keyed [list $rank $height $inst]
  }
  set order {}
  foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lappend order [lindex $item 2]
  }
  return $order
}

# The clock that reaches a flop's clock pin, one name, or an error.
proc scan_clock_of {inst} {
  foreach pin [get_pins -of_objects [get_cells [$inst getName]]] {
    if {[get_property $pin is_register_clock]} {
      set clocks [lsort -unique [lmap clock [get_property $pin clocks] {get_name $clock}]]
      if {[llength $clocks] != 1} {
        error "scan: [$inst getName] is clocked by [llength $clocks] clocks ($clocks)"
      }
      return [lindex $clocks 0]
    }
  }
  error "scan: no clock pin found on [$inst getName]"
}

set chains {}
set grouped 0
set flop_clock [dict create]
foreach {clocks count} $scan_groups {
  set flops {}
  foreach register [all_registers -clock $clocks -edge_triggered] {
    set inst [sta::sta_to_db_inst $register]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      set clock [scan_clock_of $inst]
      if {$clock ni $clocks} {
        error "scan: [$inst getName] is clocked by $clock, outside its group $clocks"
      }
      dict set flop_clock $inst $clock
      lassign [$inst getLocation] x y
      lappend flops [list $inst $x $y [lsearch -exact $clocks $clock]]
    }
  }
  set flops [lsort -integer -increasing -index 3 [lsort -real -decreasing -index 2 $flops]]
  set total [llength $flops]
  incr grouped $total
  for {set band 0} {$band < $count} {incr band} {
    set first [expr {$band * $total / $count}]
    set last [expr {($band + 1) * $total / $count - 1}]
    set order {}
    foreach clock_index [lsort -integer -unique [lmap flop [lrange $flops $first $last] {
        lindex $flop 3}]] {
      set members [lmap flop [lrange $flops $first $last] {
        if {[lindex $flop 3] != $clock_index} continue
        set flop
      }]
      set half [expr {[llength $members] / 2}]
      lappend order {*}[snake [lrange $members 0 [expr {$half - 1}]] $column -1] \
        {*}[snake [lrange $members $half end] $column 1]
    }
    lappend chains $order
  }
}
if {$grouped != $swapped} {
  error "scan: $grouped of $swapped scan flops are clocked by the scan groups"
}
if {[llength $chains] != $scan_chains} {
  error "scan: the scan groups give [llength $chains] chains, not $scan_chains"
}

# SYNCHRONIZERS
# A first stage is followed in its chain by its own second stage, so that no chain ends on it and
# its output goes nowhere else.
set moved 0
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set order [lindex $chains $chain]
  foreach inst $order {
    set name [$inst getName]
    if {![string match "*${sync_first_stage}*" $name]} {
      continue
    }
    set prefix [string range $name 0 [expr {[string first $sync_first_stage $name] - 1}]]
    set wanted "${prefix}${sync_second_stage}"
    set partner ""
    for {set other 0} {$other < $scan_chains} {incr other} {
      foreach candidate [lindex $chains $other] {
        if {[string first $wanted [$candidate getName]] == 0} {
          set partner $candidate
          set partner_chain $other
        }
      }
    }
    if {$partner eq ""} {
      error "scan: no second stage for $name"
    }
    set rest [lindex $chains $partner_chain]
    set rest [lreplace $rest [lsearch -exact $rest $partner] [lsearch -exact $rest $partner]]
    lset chains $partner_chain $rest
    set order [lindex $chains $chain]
    set at [lsearch -exact $order $inst]
    lset chains $chain [linsert $order [expr {$at + 1}] $partner]
    incr moved
  }
}
puts "scan: $moved synchronizers kept in pairs"

# LOCKUP LATCHES
# Where a chain passes from a flop of one clock to a flop of another, the launching flop's output
# goes through a latch on the launching flop's own clock net, open while that clock is low. The
# next flop then sees the shifted bit half a period after its own edge, whatever the skew between
# the two trees. A block's chains also end in such a latch, since the level above may follow
# them with a flop of any clock. Each latch stands beside its launching flop.
set lockup_master [$db findMaster $lockup_latch_master]
if {$lockup_master eq "NULL"} {
  error "scan: no lockup latch master $lockup_latch_master"
}
set lockup_count 0
proc lockup_latch {block flop data} {
  set name "scan_lockup_$::lockup_count"
  incr ::lockup_count
  set latch [odb::dbInst_create $block $::lockup_master $name]
  set clock_net [[$flop findITerm CLK] getNet]
  if {$clock_net eq "NULL"} {
    error "scan: [$flop getName] has no clock net for its lockup latch"
  }
  [$latch findITerm CLK] connect $clock_net
  [$latch findITerm D] connect $data
  set output [odb::dbNet_create $block "${name}_q"]
  [$latch findITerm Q] connect $output
  $latch setLocation {*}[$flop getLocation]
  $latch setPlacementStatus PLACED
  set group [$flop getGroup]
  if {$group ne "NULL"} {
    $group addInst $latch
  }
  return $output
}

# STITCH
# A chain ends where its output port was driven before. A tie, with any buffers behind it, is
# removed. Any other driver, such as a hardened block's own chain, becomes the head of the
# chain, so that the flops follow it.
lassign $scan_chain_ports in_port out_port
set buffer [$db findMaster $buffer_master]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set out_net [port_net $block "${out_port}\[$chain\]"]
  set previous [port_net $block "${in_port}\[$chain\]"]
  set driver_pin ""
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver_pin $iterm
    }
  }
  set path {}
  set source $driver_pin
  while {$source ne "" && [string match BUF* [[[$source getInst] getMaster] getName]]} {
    lappend path [$source getInst]
    set input [[$source getInst] findITerm A]
    set source ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set source $iterm
      }
    }
  }
  if {$source eq "" || [string match TIE* [[[$source getInst] getMaster] getName]]} {
    foreach inst $path {
      odb::dbInst_destroy $inst
    }
    if {$source ne "" && [llength [[$source getNet] getITerms]] == 1} {
      set net [$source getNet]
      odb::dbInst_destroy [$source getInst]
      odb::dbNet_destroy $net
    }
  } else {
    set previous [odb::dbNet_create $block "scan_head_$chain"]
    $driver_pin disconnect
    $driver_pin connect $previous
  }

  set previous_flop ""
  foreach inst [lindex $chains $chain] {
    if {$previous_flop ne "" &&
        [dict get $flop_clock $previous_flop] ne [dict get $flop_clock $inst]} {
      set previous [lockup_latch $block $previous_flop $previous]
    }
    [$inst findITerm SI] connect $previous
    set previous [net_of $block $inst QN]
    set previous_flop $inst
  }
  if {$scan_end_lockup && $previous_flop ne ""} {
    set previous [lockup_latch $block $previous_flop $previous]
  }
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
}

puts "scan: $lockup_count lockup latches"

# SCAN ENABLE TREE
# Loads are taken in chain order, which keeps each group close together; a buffer stands at the
# middle of its group, and the levels repeat until the port drives few enough. The tree is kept
# from later repair, which would otherwise take its buffers out during placement.
set loads {}
foreach order $chains {
  foreach inst $order {
    lappend loads [$inst findITerm SE]
  }
}
set level 0
set tree {}
while {[llength $loads] > $scan_enable_fanout} {
  set drivers {}
  for {set first 0} {$first < [llength $loads]} {incr first $scan_enable_fanout} {
    set group [lrange $loads $first [expr {$first + $scan_enable_fanout - 1}]]
    set name "scan_enable_buffer_${level}_[llength $drivers]"
    set tree_buffer [odb::dbInst_create $block $buffer $name]
    set net [odb::dbNet_create $block "${name}_net"]
    set sum_x 0
    set sum_y 0
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
      lassign [[$iterm getInst] getLocation] x y
      incr sum_x $x
      incr sum_y $y
    }
    $tree_buffer setLocation [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
    $tree_buffer setPlacementStatus PLACED
    [$tree_buffer findITerm Y] connect $net
    [$tree_buffer findITerm A] connect $scan_enable
    lappend tree $tree_buffer $net
    lappend drivers [$tree_buffer findITerm A]
  }
  set loads $drivers
  incr level
}
foreach object $tree {
  $object setDoNotTouch 1
}
global_connect
puts "scan: scan enable tree of $level levels"

write_db $::env(BUILD_DIR)/scan.odb
write_def $::env(BUILD_DIR)/scan.def
