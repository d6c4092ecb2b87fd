# LIBRARIES AND DESIGN
foreach lib [concat $::env(LIBS)] {
  read_liberty $lib
}
foreach netlist [concat $::env(NETLISTS)] {
  read_verilog $netlist
}
link_design $::env(LEVEL)

# Each hardened block's parasitics go in under every instance of it.
foreach {instances spef} [concat $::env(SPEFS)] {
  if {$instances eq "-"} {
    read_spef $spef
  } else {
    foreach inst [get_cells $instances] {
      read_spef -path [get_full_name $inst] $spef
    }
  }
}

# Port delays count from the registers' mean clock arrival once the tree is built, so the
# constraints are read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

# TIMING
foreach side {max min} {
  set worst [sta::worst_slack_cmd $side]
  set failing 0
  foreach path [find_timing_paths -path_delay $side -group_path_count 100000 \
      -endpoint_path_count 1 -slack_max -0.001] {
    incr failing
  }
  puts "TIMING side=$side worst=[format %.1f [sta::time_sta_ui $worst]] failing=$failing"
}

# CLOCK ARRIVALS
# Arrivals are taken without the derates, as the tree delivers them at this corner.
if {$::env(FIGURES)} {
  unset_timing_derate
  proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pins [all_registers -clock $clock -clock_pins]
    if {![llength $pins]} {
      continue
    }
    set low ""
    set high ""
    foreach pin $pins {
      set value [arrival $pin]
      if {$low eq "" || $value < [lindex $low 0]} {
        set low [list $value [get_full_name $pin]]
      }
      if {$high eq "" || $value > [lindex $high 0]} {
        set high [list $value [get_full_name $pin]]
      }
    }
    puts "LATENCY clock=$name sinks=[llength $pins] min=[format %.1f [lindex $low 0]]\
      max=[format %.1f [lindex $high 0]] min_pin=[lindex $low 1] max_pin=[lindex $high 1]"
  }

  # A crossing's skew is the capture register's clock arrival less the launch register's, over
  # the register pairs with a path between them.
  foreach {from to} [concat $::env(CROSSINGS)] {
    if {[llength [get_clocks -quiet $from]] == 0 || [llength [get_clocks -quiet $to]] == 0} {
      continue
    }
    set launchers [all_registers -clock [get_clocks $from] -clock_pins]
    set capturers [all_registers -clock [get_clocks $to] -data_pins]
    # Path ends are gone once arrivals are asked for, so the pairs are collected first.
    set pairs {}
    if {[llength $launchers] && [llength $capturers]} {
      foreach end [find_timing_paths -from $launchers -to $capturers -path_delay max \
          -group_path_count 1000000 -endpoint_path_count 4] {
        lappend pairs [list [[[$end path] start_path] pin] [[$end target_clk_path] pin]]
      }
    }
    set count 0
    set worst ""
    foreach pair $pairs {
      lassign $pair start capture
      set launch ""
      foreach pin [get_pins -of_objects [get_cells -of_objects $start]] {
        if {[get_property $pin is_register_clock]} {
          set launch $pin
        }
      }
      if {$launch eq ""} {
        continue
      }
      incr count
      set skew [expr {[arrival $capture] - [arrival $launch]}]
      if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
        set worst [list $skew [get_full_name $launch] [get_full_name $capture]]
      }
    }
    if {$count} {
      puts "CROSSING from=$from to=$to pairs=$count skew=[format %.1f [lindex $worst 0]]\
        launch=[lindex $worst 1] capture=[lindex $worst 2]"
    } else {
      puts "CROSSING from=$from to=$to pairs=0"
    }
  }
}
puts "CLOCKS done"
