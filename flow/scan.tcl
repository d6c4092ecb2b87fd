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
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block $twin $name]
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

# CHAIN ORDER
# The flops are cut into equal bands by height. Each band runs west on its upper half and back
# east on its lower half, in columns that snake up and down, so that every chain starts and ends
# near the east edge, where its ports are.
set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    lappend flops [list $inst $x $y]
  }
}
set flops [lsort -real -index 2 $flops]
set count [llength $flops]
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

set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set first [expr {$chain * $count / $scan_chains}]
  set last [expr {($chain + 1) * $count / $scan_chains - 1}]
  set band [lrange $flops $first $last]
  set half [expr {[llength $band] / 2}]
  set order [concat \
    [snake [lrange $band $half end] $column -1] \
    [snake [lrange $band 0 [expr {$half - 1}]] $column 1]]
  lappend chains $order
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
    set partner ""
    for {set other 0} {$other < $scan_chains} {incr other} {
      foreach candidate [lindex $chains $other] {
        if {[string match "${prefix}${sync_second_stage}*" [$candidate getName]]} {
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

# STITCH
lassign $scan_chain_ports in_port out_port
set buffer [$db findMaster $buffer_master]
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set previous [port_net $block "${in_port}\[$chain\]"]
  foreach inst [lindex $chains $chain] {
    set si [$inst findITerm SI]
    $si connect $previous
    set previous [net_of $block $inst QN]
  }

  # The port's old driver ties it low in the netlist.
  set out_net [port_net $block "${out_port}\[$chain\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      set inputs {}
      foreach pin [$driver getITerms] {
        if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
          lappend inputs [$pin getNet]
        }
      }
      odb::dbInst_destroy $driver
      foreach net $inputs {
        if {[llength [$net getITerms]] == 1} {
          set tie [[lindex [$net getITerms] 0] getInst]
          if {[string match TIE* [[$tie getMaster] getName]]} {
            odb::dbInst_destroy $tie
            odb::dbNet_destroy $net
          }
        }
      }
    }
  }
  set out_buffer [odb::dbInst_create $block $buffer "scan_out_buffer_$chain"]
  [$out_buffer findITerm A] connect $previous
  [$out_buffer findITerm Y] connect $out_net
  puts "scan: chain $chain has [llength [lindex $chains $chain]] flops"
}

# SCAN ENABLE TREE
# Loads are taken in chain order, which keeps each group close together; a buffer stands at the
# middle of its group, and the levels repeat until the port drives few enough.
set loads {}
foreach order $chains {
  foreach inst $order {
    lappend loads [$inst findITerm SE]
  }
}
set level 0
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
    lappend drivers [$tree_buffer findITerm A]
  }
  set loads $drivers
  incr level
}
global_connect
puts "scan: scan enable tree of $level levels"

write_db $::env(BUILD_DIR)/scan.odb
write_def $::env(BUILD_DIR)/scan.def
