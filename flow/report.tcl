# STAGE REPORTS
# Every scene, into the folder given, with the figures in its summary.txt.
proc stage_reports {stage reports} {
  file mkdir $reports
  set scenes {ss ff}
  if {[info exists ::scene_modes]} {
    foreach mode $::scene_modes {
      lappend scenes ss_$mode ff_$mode
    }
  }
  foreach scene $scenes {
    report_checks -path_delay max -scenes $scene -group_path_count 10 -fields {slew cap fanout} \
      -digits 1 > $reports/setup_$scene.rpt
    report_checks -path_delay min -scenes $scene -group_path_count 10 -digits 1 \
      > $reports/hold_$scene.rpt
  }
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
  report_clock_latency -digits 1 > $reports/clock.rpt
  report_clock_skew -digits 1 >> $reports/clock.rpt
  report_clock_skew -hold -digits 1 >> $reports/clock.rpt

  set summary [open $reports/summary.txt w]
  foreach scene $scenes {
    foreach side {max min} {
      set name [dict get {max setup min hold} $side]
      set worst ""
      set total 0.0
      foreach path [find_timing_paths -path_delay $side -scenes $scene -group_path_count 100000 \
          -endpoint_path_count 1 -slack_max 1e6] {
        set slack [$path slack]
        if {$worst eq "" || $slack < $worst} {
          set worst $slack
        }
        if {$slack < 0} {
          set total [expr {$total + $slack}]
        }
      }
      puts $summary "${name}_wns_$scene [sta::format_time $worst 1]"
      puts $summary "${name}_tns_$scene [sta::format_time $total 1]"
    }
  }
  foreach clock [all_clocks] {
    foreach scene {ss ff} {
      puts $summary "arrival_[get_name $clock]_$scene [format %.1f [mean_clock_arrival $clock $scene]]"
    }
  }
  set cells 0
  set area 0.0
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] ni {CORE_WELLTAP CORE_SPACER}} {
      incr cells
      set area [expr {$area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
    }
  }
  puts $summary "cells $cells"
  puts $summary "area [format %.1f $area]"
  close $summary
  set handle [open $reports/summary.txt]
  puts "$stage: [string map {"\n" ", "} [string trim [read $handle]]]"
  close $handle
}
