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
define_scene ss -liberty $slow_libs
define_scene ff -liberty $fast_libs
source $platform/setRC.tcl
set_wire_rc -clock -layer $clock_wire_layer
