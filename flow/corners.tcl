# SCENES
# Repair sees setup and hold at SS and FF together. The SRAM has a typical view only, which
# serves both scenes.
set slow_libs [lmap lib [get_libs *] {get_name $lib}]
set fast_files {}
foreach vt $cell_vts {
  set vt_name [string map {R RVT L LVT SL SLVT} $vt]
  dict for {group release} $releases {
    lappend fast_files $platform/lib/NLDM/asap7sc7p5t_${group}_${vt_name}_FF_nldm_$release
  }
}
read_liberty $fast_files
set fast_libs [concat [lsearch -all -inline -glob [lmap lib [get_libs *] {get_name $lib}] *_FF_*] \
  [lsearch -all -inline -not -glob $slow_libs *_SS_*]]

# A hardened block has a view for each corner, and its FF view takes the place of the SS one.
if {[info exists ::env(FAST_MACRO_LIBS)] && $::env(FAST_MACRO_LIBS) ne ""} {
  set known [lmap lib [get_libs *] {get_name $lib}]
  foreach file [concat $::env(FAST_MACRO_LIBS)] {
    read_liberty $file
  }
  set fast_views [lmap lib [get_libs *] {
    if {[get_name $lib] in $known} continue
    get_name $lib
  }]
  set replaced {}
  foreach view $fast_views {
    foreach cell [get_lib_cells $view/*] {
      foreach lib $fast_libs {
        if {[llength [get_lib_cells -quiet $lib/[get_name $cell]]]} {
          lappend replaced $lib
        }
      }
    }
  }
  set fast_libs [concat [lmap lib $fast_libs {
    if {$lib in $replaced} continue
    set lib
  }] $fast_views]
}
# MODES
# A level that names repair_modes is repaired in those modes' constraints too, each at SS and
# FF in scenes of their own. The functional mode is named before them, since the first mode
# named takes the place of the default one and drops its constraints.
if {[info exists repair_modes]} {
  set_mode func
  read_sdc $::env(SDC)
}
define_scene ss -liberty $slow_libs
define_scene ff -liberty $fast_libs
if {[info exists repair_modes]} {
  set ::scene_modes $repair_modes
  foreach mode $repair_modes {
    read_sdc -mode $mode [string map [list .func.sdc .$mode.sdc] $::env(SDC)]
    define_scene ss_$mode -mode $mode -liberty $slow_libs
    define_scene ff_$mode -mode $mode -liberty $fast_libs
  }
  set_mode func
}
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
