# Every failing endpoint of the flat design, and the worst setup and hold path of each west port
# bit, on top of the clock check's timing session.
set ::env(FIGURES) 0
set ::env(CROSSINGS) ""
source [file join [file dirname [info script]] clock_timing.tcl]

proc path_line {kind side path} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  set launch [get_property $path startpoint_clock]
  set capture [get_property $path endpoint_clock]
  set stages [expr {[llength [get_property $path points]] / 2}]
  puts "$kind side=$side slack=[format %.1f [sta::time_sta_ui [$path slack]]]\
    from=[get_full_name $start] to=[get_full_name $end]\
    launch=[expr {$launch eq "" ? "-" : [get_name $launch]}]\
    capture=[expr {$capture eq "" ? "-" : [get_name $capture]}] stages=$stages"
}

# FAILING ENDPOINTS
foreach side {max min} {
  foreach path [find_timing_paths -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max -0.001] {
    path_line PATH $side $path
  }
}

# WEST WINDOWS
foreach pattern [concat $::env(WINDOW_INPUTS)] {
  foreach port [get_ports $pattern] {
    foreach side {max min} {
      foreach path [find_timing_paths -from $port -path_delay $side -group_path_count 1 \
          -endpoint_path_count 1] {
        path_line WINDOW $side $path
      }
    }
  }
}
foreach pattern [concat $::env(WINDOW_OUTPUTS)] {
  foreach port [get_ports $pattern] {
    foreach side {max min} {
      foreach path [find_timing_paths -to $port -path_delay $side -group_path_count 1 \
          -endpoint_path_count 1] {
        path_line WINDOW $side $path
      }
    }
  }
}
puts "ENDPOINTS done"
