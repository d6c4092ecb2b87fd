# PIN ARRIVALS
# At each hardened block, the late and early arrival of each of its clocks at the loads of its
# clock pin, with the derates, and the pin where the two clocks' paths part. The arrival spread
# at that pin is the common path's credit.
proc clocks_fanin {pin} {
  return [lmap other [get_fanin -to $pin -pin_levels 1 -flat -trace_arcs all] {
    if {[get_full_name $other] eq [get_full_name $pin]} continue
    set other
  }]
}

proc clocks_path_up {pin} {
  set path [list [get_full_name $pin]]
  while {[llength $path] < 500} {
    set next ""
    foreach other [clocks_fanin $pin] {
      if {[llength [get_property $other clocks]]} {
        set next $other
        break
      }
    }
    if {$next eq ""} {
      break
    }
    set pin $next
    lappend path [get_full_name $pin]
  }
  return $path
}

if {[llength [concat $::env(PIN_CLOCKS)]]} {
  lassign [concat $::env(PIN_CLOCKS)] first second
  foreach instance [get_cells [concat $::env(PIN_BLOCKS)]] {
    set name [get_full_name $instance]
    set figures {}
    set paths {}
    foreach pin_name [list $first $second] {
      set loads [lmap pin [get_pins -of_objects [get_nets $name/$pin_name]] {
        if {[get_property $pin is_hierarchical] || [get_property $pin direction] ne "input"} {
          continue
        }
        set pin
      }]
      if {![llength $loads]} {
        error "no load on $name/$pin_name"
      }
      set late [tcl::mathfunc::max {*}[lmap pin $loads {get_property $pin arrival_max_rise}]]
      set early [tcl::mathfunc::min {*}[lmap pin $loads {get_property $pin arrival_min_rise}]]
      lappend figures $late $early
      lappend paths [clocks_path_up [lindex $loads 0]]
    }
    lassign $paths first_path second_path
    set common ""
    foreach pin $first_path {
      if {$pin in $second_path} {
        set common $pin
        break
      }
    }
    if {$common eq ""} {
      error "the clock paths to $name/$first and $name/$second share no pin"
    }
    set credit [expr {[get_property [get_pins $common] arrival_max_rise] -
                      [get_property [get_pins $common] arrival_min_rise]}]
    lassign $figures first_late first_early second_late second_early
    puts [format "PINS block=%s first=%s second=%s first_late=%.1f first_early=%.1f\
      second_late=%.1f second_early=%.1f common=%s credit=%.1f" $name $first $second \
      $first_late $first_early $second_late $second_early $common $credit]
  }
}
