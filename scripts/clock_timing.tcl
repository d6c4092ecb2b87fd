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

# OPEN GATES
# With SE held at 1 an ICG passes only the falling clock edge, so no register behind it is
# timed. The named ports, which must drive nothing but gate SE pins, never get the constant.
# It is dropped while the constraints are read, not unset after them, because the port delays
# are placed at the mean clock arrival of the registers that the gates reach.
set open_gates [concat $::env(OPEN_GATES)]
set held {}
foreach name $open_gates {
  if {![llength [get_ports -quiet $name]]} {
    error "no port $name to take the constant off"
  }
  dict set held $name 0
}
if {[llength $open_gates]} {
  rename set_case_analysis ::clocks_set_case_analysis
  proc set_case_analysis {value objects} {
    set kept {}
    foreach object $objects {
      set name $object
      if {[sta::is_object $object] && [sta::object_type $object] eq "Port"} {
        set name [get_full_name $object]
      }
      if {[dict exists $::held $name]} {
        dict incr ::held $name
      } else {
        lappend kept $object
      }
    }
    if {[llength $kept]} {
      ::clocks_set_case_analysis $value $kept
    }
  }
}

# Port delays count from the registers' mean clock arrival once the tree is built, so the
# constraints are read after the parasitics.
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[llength $open_gates]} {
  rename set_case_analysis {}
  rename ::clocks_set_case_analysis set_case_analysis
}

foreach name $open_gates {
  set gates 0
  set others 0
  foreach pin [get_fanout -from [get_ports $name] -flat -trace_arcs all] {
    if {[string first / [get_full_name $pin]] < 0} {
      continue
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[regexp {^ICG} $master]} {
      incr gates
    } elseif {![regexp {^(BUF|INV|HB)} $master]} {
      incr others
    }
  }
  puts "OPENED port=$name gates=$gates others=$others held=[dict get $held $name]"
}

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
set timed [find_timing_paths -path_delay max -group_path_count 10000000 -endpoint_path_count 1]
puts "ENDPOINTS timed=[llength $timed]"
unset timed

# PIN ARRIVALS
if {$::env(FIGURES)} {
  source [file join [file dirname [info script]] pin_arrivals.tcl]
}

# CLOCK ARRIVALS
# Arrivals are taken without the derates, as the tree delivers them at this corner.
if {$::env(FIGURES)} {
  unset_timing_derate
  proc arrival {pin} {
    return [get_property $pin arrival_max_rise]
  }

  # all_registers -clock also returns the registers of clocks generated from the one named,
  # so each register goes under the clock that reaches its clock pin. A pin reached by more
  # than one clock has no single arrival and is left out, and counted.
  set domains {}
  set shared {}
  foreach pin [all_registers -clock_pins] {
    set clocks [lsort [lmap clock [get_property $pin clocks] {get_name $clock}]]
    if {[llength $clocks] > 1} {
      lappend shared [list [get_full_name $pin] [join $clocks ,]]
    } elseif {[llength $clocks]} {
      dict lappend domains [lindex $clocks 0] $pin
    }
  }
  if {[llength $shared]} {
    lassign [lindex $shared 0] pin clocks
    puts "SHARED pins=[llength $shared] pin=$pin clocks=$clocks"
  }

  foreach clock [all_clocks] {
    set name [get_name $clock]
    if {![dict exists $domains $name]} {
      continue
    }
    set pins [dict get $domains $name]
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

  # SRAM LEAD
  # Each macro clock pin against the mean arrival of the registers of its clock that share its
  # instance path up to the first level below the top, so that a lane's SRAMs count against
  # that lane's registers.
  dict for {name pins} $domains {
    set sums {}
    set macros {}
    foreach pin $pins {
      set full [get_full_name $pin]
      set owner [expr {[string first / $full] > 0 && [string first / $full] < [string last / $full] ?
        [string range $full 0 [string first / $full]] : ""}]
      if {![string match *_ASAP7_75t_* [get_property [get_cells -of_objects $pin] ref_name]]} {
        lappend macros [list $pin $owner]
      } else {
        dict set sums $owner [expr {([dict exists $sums $owner] ? [dict get $sums $owner] : 0.0) + [arrival $pin]}]
        dict incr counts_$name $owner
      }
    }
    foreach macro $macros {
      lassign $macro pin owner
      if {![dict exists $sums $owner]} {
        continue
      }
      set mean [expr {[dict get $sums $owner] / [dict get [set counts_$name] $owner]}]
      puts "LEAD clock=$name pin=[get_full_name $pin] arrival=[format %.1f [arrival $pin]]\
        mean=[format %.1f $mean] lead=[format %.1f [expr {$mean - [arrival $pin]}]]"
    }
  }

  # A crossing's skew is the capture register's clock arrival less the launch register's, over
  # the register pairs with a path between them.
  foreach {from to} [concat $::env(CROSSINGS)] {
    if {[llength [get_clocks -quiet $from]] == 0 || [llength [get_clocks -quiet $to]] == 0} {
      continue
    }
    set launchers [expr {[dict exists $domains $from] ? [dict get $domains $from] : {}}]
    set capture_cells {}
    if {[dict exists $domains $to]} {
      foreach pin [dict get $domains $to] {
        dict set capture_cells [get_cells -of_objects $pin] 1
      }
    }
    set capturers {}
    foreach pin [all_registers -clock [get_clocks $to] -data_pins] {
      if {[dict exists $capture_cells [get_cells -of_objects $pin]]} {
        lappend capturers $pin
      }
    }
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
