# CLOCK BALANCE
# The clocks named in balance_clocks enter the level at pins of their own and get trees of their
# own, whose depths follow their register counts. Each earlier clock then waits behind delay
# buffers at its pin, one at a time, until its registers' mean arrival at the slow scene is within
# half a buffer of the latest clock's, so that paths between the clocks carry no systematic skew
# besides the pin-arrival budget of the constraints.
proc balance_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins -edge_triggered] {
    if {[get_property [get_cells -of_objects $pin] is_macro]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    error "balance: no register on $clock"
  }
  return [expr {$total / $count}]
}

proc balance_clocks {clocks buffer} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  unset_timing_derate
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  set means [dict create]
  foreach clock $clocks {
    dict set means $clock [balance_mean $clock]
  }
  set latest [tcl::mathfunc::max {*}[dict values $means]]
  foreach clock $clocks {
    set port [$block findBTerm [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]]
    if {$port eq "NULL"} {
      error "balance: $clock does not come from a pin of the level"
    }
    set loads [lmap iterm [[$port getNet] getITerms] {
      if {![$iterm isInputSignal]} continue
      get_pins [string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    }]
    set location [list [expr {[[$port getBBox] xCenter] / double($dbu)}] \
      [expr {[[$port getBBox] yCenter] / double($dbu)}]]
    set arrival [dict get $means $clock]
    set count 0
    set step 15.0
    # Each buffer goes in right ahead of the loads, behind the ones before it.
    while {$latest - $arrival > $step / 2 && $count < 16} {
      insert_buffer -buffer_cell $buffer -load_pins $loads -location $location \
        -buffer_name balance_${clock}_$count -net_name balance_${clock}_$count
      estimate_parasitics -placement
      set later [balance_mean $clock]
      set step [expr {max($later - $arrival, 1.0)}]
      set arrival $later
      incr count
    }
    puts "balance: $clock registers from [format %.1f [dict get $means $clock]] to\
      [format %.1f $arrival] ps after $count delay buffers, latest [format %.1f $latest] ps"
  }
}

# SRAM LEAD
# Each SRAM's clock buffer hangs on the gated net at the root of the register tree, so its lead
# on the registers would be whatever the tree's depth gives (20 ps apart on two builds, design
# review C-15). Delay cells go in ahead of the buffer until the lead at the slow scene is within
# the tolerance of the target. Each one is tried as every cell of the list, and the one that
# leaves the lead nearest the target is kept.
proc sram_lead_arrival {buffer} {
  set pins [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/Y]] -filter "direction == input"]
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc sram_leads {clock buffers target tolerance cells buffer_cells} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  unset_timing_derate
  set_propagated_clock [all_clocks]
  estimate_parasitics -placement
  foreach buffer $buffers {
    set mean [balance_mean $clock]
    set lead [expr {$mean - [sram_lead_arrival $buffer]}]
    set first $lead
    set count 0
    while {$lead - $target > $tolerance && $count < 8} {
      set input [sta::sta_to_db_pin [get_pins $buffer/A]]
      lassign [$input getAvgXY] found x y
      set name ${buffer}_delay_$count
      insert_buffer -buffer_cell [lindex $cells 0] -load_pins [get_pins $buffer/A] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name $name -net_name $name
      set driver [get_pins -of_objects [get_nets -of_objects [get_pins $buffer/A]] \
        -filter "direction == output"]
      set inserted [get_cells -of_objects $driver]
      set best ""
      foreach cell $cells {
        replace_cell $inserted [lindex [get_lib_cells */$cell] 0]
        estimate_parasitics -placement
        set trial [expr {[balance_mean $clock] - [sram_lead_arrival $buffer]}]
        if {$best eq "" || abs($trial - $target) < abs([lindex $best 1] - $target)} {
          set best [list $cell $trial]
        }
      }
      # A cell that takes the lead further from the target than none comes out again.
      if {abs([lindex $best 1] - $target) >= abs($lead - $target)} {
        set cell [sta::sta_to_db_inst $inserted]
        set input [[$cell findITerm A] getNet]
        set output [[$cell findITerm Y] getNet]
        set load [sta::sta_to_db_pin [get_pins $buffer/A]]
        $load disconnect
        odb::dbInst_destroy $cell
        odb::dbNet_destroy $output
        $load connect $input
        estimate_parasitics -placement
        break
      }
      replace_cell $inserted [lindex [get_lib_cells */[lindex $best 0]] 0]
      estimate_parasitics -placement
      set lead [expr {[balance_mean $clock] - [sram_lead_arrival $buffer]}]
      incr count
    }
    # The buffer's own size then gives the finer steps.
    set best [list [get_property [get_cells $buffer] ref_name] $lead]
    foreach cell $buffer_cells {
      replace_cell [get_cells $buffer] [lindex [get_lib_cells */$cell] 0]
      estimate_parasitics -placement
      set trial [expr {[balance_mean $clock] - [sram_lead_arrival $buffer]}]
      if {abs($trial - $target) < abs([lindex $best 1] - $target)} {
        set best [list $cell $trial]
      }
    }
    replace_cell [get_cells $buffer] [lindex [get_lib_cells */[lindex $best 0]] 0]
    estimate_parasitics -placement
    set lead [expr {[balance_mean $clock] - [sram_lead_arrival $buffer]}]
    puts "balance: $buffer leads the $clock registers by [format %.1f $first] ps, by\
      [format %.1f $lead] ps after $count delay cells and as [lindex $best 0], target $target ps"
  }
}
