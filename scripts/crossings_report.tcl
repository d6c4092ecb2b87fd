# LIBRARIES AND DESIGN
foreach lib [concat $::env(LIBS)] {
  read_liberty $lib
}
foreach netlist [concat $::env(NETLISTS)] {
  read_verilog $netlist
}
link_design $::env(LEVEL)

foreach {instances spef} [concat $::env(SPEFS)] {
  if {$instances eq "-"} {
    read_spef $spef
  } else {
    foreach inst [get_cells $instances] {
      read_spef -path [get_full_name $inst] $spef
    }
  }
}

# EXCEPTIONS
# Each exception command is wrapped so that its SDC line and arguments are kept. The timer
# reads its own call frames for the SDC line, so the wrappers call through eval.
set exceptions {}
foreach command {set_false_path set_multicycle_path set_max_delay set_min_delay set_clock_groups} {
  rename $command ::crossings_$command
  proc $command {args} [format {
    lappend ::exceptions [list %1$s $::sta::include_line $args]
    eval ::crossings_%1$s $args
  } $command]
}

# OPEN GATES
# With SE held at 1 the gate's arcs carry only the falling clock edge, so no register under it
# is clocked. A port that drives nothing but gate SE pins never gets its constant, which leaves
# the gates open as in functional mode. The constant is dropped while the constraints are read,
# since the port delays are placed at the mean clock arrival of the registers behind the gates.
set open_gates [concat $::env(OPEN_GATES)]
if {[llength $open_gates]} {
  rename set_case_analysis ::crossings_set_case_analysis
  proc set_case_analysis {value objects} {
    set kept {}
    foreach object $objects {
      set name $object
      if {[sta::is_object $object] && [sta::object_type $object] eq "Port"} {
        set name [get_full_name $object]
      }
      if {$name ni $::open_gates} {
        lappend kept $object
      }
    }
    if {[llength $kept]} {
      ::crossings_set_case_analysis $value $kept
    }
  }
}

set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
if {[llength $open_gates]} {
  rename set_case_analysis {}
  rename ::crossings_set_case_analysis set_case_analysis
}

foreach name $open_gates {
  set others 0
  set gates 0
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
  puts "OPENED port=$name gates=$gates others=$others"
}

# Clocks reach a register through its clock pin, so a cell or data pin is named by the clocks there.
proc object_clocks {objects} {
  set found {}
  foreach object $objects {
    if {![sta::is_object $object]} {
      set object [concat [get_clocks -quiet $object] [get_ports -quiet $object] \
        [get_pins -quiet $object] [get_cells -quiet $object]]
      if {![llength $object]} {
        lappend found unknown
        continue
      }
      lappend found {*}[object_clocks $object]
      continue
    }
    switch [sta::object_type $object] {
      Clock {
        lappend found [get_name $object]
      }
      Port {
        set clocks {}
        foreach end [find_timing_paths -from $object -path_delay max -group_path_count 100] {
          set clock [get_property $end startpoint_clock]
          if {$clock ne "NULL" && $clock ne ""} {
            lappend clocks [get_name $clock]
          }
        }
        set name port:[get_full_name $object]
        if {[llength $clocks]} {
          lappend found {*}[lmap clock [lsort -unique $clocks] {string cat $name @ $clock}]
        } else {
          lappend found $name
        }
      }
      Instance {
        set clocked 0
        foreach pin [get_pins -of_objects $object] {
          if {[get_property $pin is_register_clock]} {
            foreach clock [get_property $pin clocks] {
              lappend found [get_name $clock]
              set clocked 1
            }
          }
        }
        if {!$clocked} {
          lappend found cell:[get_full_name $object]
        }
      }
      Pin {
        set clocks [get_property $object clocks]
        if {![llength $clocks]} {
          set clocks [object_clocks [get_cells -of_objects $object]]
          lappend found {*}$clocks
        } else {
          lappend found {*}[lmap clock $clocks {get_name $clock}]
        }
      }
      default {
        lappend found [sta::object_type $object]:[get_full_name $object]
      }
    }
  }
  return [lsort -unique $found]
}

proc exception_line {command line words} {
  set sides {from - through - to - groups -}
  set through {}
  set groups {}
  for {set index 0} {$index < [llength $words]} {incr index} {
    set word [lindex $words $index]
    switch -glob -- $word {
      -from - -rise_from - -fall_from {
        dict set sides from [join [object_clocks [lindex $words [incr index]]] ,]
      }
      -to - -rise_to - -fall_to {
        dict set sides to [join [object_clocks [lindex $words [incr index]]] ,]
      }
      -through - -rise_through - -fall_through {
        lappend through {*}[object_clocks [lindex $words [incr index]]]
      }
      -group {
        lappend groups [join [object_clocks [lindex $words [incr index]]] +]
      }
      -name - -comment {
        incr index
      }
    }
  }
  if {[llength $through]} {
    dict set sides through [join [lsort -unique $through] ,]
  }
  if {[llength $groups]} {
    dict set sides groups [join $groups ,]
  }
  set text "EXCEPTION line=$line command=$command"
  dict for {side value} $sides {
    append text " $side=$value"
  }
  return $text
}

foreach exception $exceptions {
  puts [exception_line {*}$exception]
}

# CLOCKS
set related {}
foreach name [concat $::env(CLOCKS)] {
  set clock [get_clocks -quiet $name]
  if {[llength $clock]} {
    lappend related $name
    puts "CLOCK name=$name present=1 period=[format %.3f [get_property $clock period]]\
      generated=[get_property $clock is_generated]"
  } else {
    puts "CLOCK name=$name present=0"
  }
}

# PATH GROUPS
# Each endpoint is counted once, with its worst path, over every check that the timer groups
# under the capture clock, clock gating and recovery included.
proc pin_kind {pin} {
  if {[string first / [get_full_name $pin]] < 0} {
    return port
  }
  set port [get_property $pin lib_pin_name]
  if {$port in {SI SE}} {
    return scan
  }
  return data
}

set crossing_ends {}
foreach from $related {
  foreach to $related {
    foreach side {max min} {
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay $side \
        -group_path_count 10000000 -endpoint_path_count 1]
      set worst ""
      set scan 0
      set ports 0
      foreach end $ends {
        set pin [$end pin]
        switch [pin_kind $pin] {
          scan {incr scan}
          port {incr ports}
        }
        set slack [sta::time_sta_ui [$end slack]]
        if {$worst eq "" || $slack < [lindex $worst 0]} {
          set worst [list $slack [get_full_name [[[$end path] start_path] pin]] \
            [get_full_name $pin]]
        }
        if {$side eq "max" && $from ne $to} {
          puts "ENDPOINT from=$from to=$to pin=[get_full_name $pin]"
        }
        if {$side eq "max" && $from ne $to && [pin_kind $pin] ne "port" \
            && ![$end is_gated_clock] && ![$end is_output_delay]} {
          dict set crossing_ends "$from $to" $pin [[$end target_clk_path] pin]
        }
      }
      set text "GROUP from=$from to=$to side=$side endpoints=[llength $ends] scan=$scan\
        ports=$ports"
      if {$worst ne ""} {
        append text " worst=[format %.1f [lindex $worst 0]] start=[lindex $worst 1]\
          end=[lindex $worst 2]"
      }
      puts $text
    }
  }
}

# PIN ARRIVALS
# The arrivals are derated, so they are taken before the skew figures unset the derates.
if {$::env(SKEW)} {
  source [file join [file dirname [info script]] pin_arrivals.tcl]
}

# CROSSING SKEW
# Every launch register in the fan-in of a crossing register counts, not only those on its
# worst path. Clock gate enables and ports stay out. Arrivals are taken without the derates,
# as the tree delivers them.
if {$::env(SKEW)} {
  unset_timing_derate

  # all_registers -clock also returns the registers of clocks generated from the one named,
  # so each register is put under the clocks that reach its clock pin.
  set registers {}
  foreach pin [all_registers -clock_pins] {
    foreach clock [get_property $pin clocks] {
      if {[get_name $clock] in $related} {
        dict set registers [get_name $clock] [get_cells -of_objects $pin] $pin
      }
    }
  }

  foreach from $related {
    foreach to $related {
      if {$from eq $to} {
        continue
      }
      set pairs {}
      set others 0
      if {[dict exists $crossing_ends "$from $to"]} {
        dict for {end capture} [dict get $crossing_ends "$from $to"] {
          if {![dict exists $registers $to [get_cells -of_objects $capture]]} {
            incr others
            continue
          }
          foreach start [get_fanin -to $end -flat -startpoints_only -trace_arcs enabled] {
            set cell [get_cells -quiet -of_objects $start]
            if {[dict exists $registers $from $cell]} {
              lappend pairs [list [dict get $registers $from $cell] $capture]
            }
          }
        }
      }
      set pairs [lsort -unique $pairs]

      set worst ""
      foreach pair $pairs {
        lassign $pair launch capture
        foreach pin $pair {
          set clocks [get_property $pin clocks]
          if {[llength $clocks] != 1} {
            error "[get_full_name $pin] is reached by [llength $clocks] clocks"
          }
        }
        set skew [expr {[get_property $capture arrival_max_rise] \
          - [get_property $launch arrival_max_rise]}]
        if {$worst eq "" || abs($skew) > abs([lindex $worst 0])} {
          set worst [list $skew [get_full_name $launch] [get_full_name $capture]]
        }
      }
      set text "SKEW from=$from to=$to pairs=[llength $pairs] other_ends=$others"
      if {$worst ne ""} {
        append text " skew=[format %.1f [lindex $worst 0]] launch=[lindex $worst 1]\
          capture=[lindex $worst 2]"
      }
      puts $text
    }
  }
}
puts "CROSSINGS done"
