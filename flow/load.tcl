set level $::env(LEVEL)
source $::env(FLOW_DIR)/settings/$level.tcl
set_thread_count $::env(THREADS)
foreach hook [lsort [glob -nocomplain $::env(PNR_HOOKS)/*.tcl]] {
  source $hook
}

# LIBRARIES
set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt $cell_vts {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $::env(MACRO_LEFS)] {
  read_lef $lef
}

set releases {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib}
foreach vt $cell_vts {
  set vt_name [string map {R RVT L LVT SL SLVT} $vt]
  dict for {group release} $releases {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_$::env(CORNER)_nldm_$release
  }
}
foreach lib [concat $::env(MACRO_LIBS)] {
  read_liberty $lib
}

# DESIGN
if {$::env(STAGE_IN) eq "netlist"} {
  read_verilog $::env(NETLIST)
  link_design $top_module
} else {
  read_db $::env(STAGE_IN)
}
read_sdc $::env(SDC)
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
set_dont_use $dont_use_cells

# HOLD BUFFERS
# A level that sets hold_buffer_vt has its hold repaired with buffers of that threshold voltage
# alone: the other buffers are barred for the call and allowed again after it. Cells that the
# level bars anyway stay barred.
proc with_hold_buffers {script} {
  global hold_buffer_vt cell_vts dont_use_cells
  if {![info exists hold_buffer_vt]} {
    return [uplevel 1 $script]
  }
  set barred {}
  foreach vt $cell_vts {
    if {$vt eq $hold_buffer_vt} continue
    foreach cell [get_lib_cells -quiet */BUF*_ASAP7_75t_$vt] {
      set name [get_name $cell]
      if {[lsearch -exact [lmap pattern $dont_use_cells {string match $pattern $name}] 1] >= 0} continue
      lappend barred $cell
    }
  }
  if {![llength $barred]} {
    error "with_hold_buffers: no buffer to bar besides $hold_buffer_vt"
  }
  set_dont_use $barred
  set code [catch {uplevel 1 $script} result options]
  unset_dont_use $barred
  return -options $options $result
}

# CONSTRAINTS
# The functional constraints, and those of every further mode that the scenes time.
proc read_constraints {} {
  read_sdc $::env(SDC)
  if {[info exists ::scene_modes]} {
    foreach mode $::scene_modes {
      read_sdc -mode $mode [string map [list .func.sdc .$mode.sdc] $::env(SDC)]
    }
  }
}
