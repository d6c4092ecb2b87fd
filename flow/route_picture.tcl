set platform $::env(PLATFORM_DIR)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef [concat $::env(MACRO_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)

# Signal wires on M3 to M6 only, or on the layers given. M1, M2, the vias, supply nets and fill
# cells are left out, so that the routes and the SRAMs stand out.
set shown {M3 M4 M5 M6}
if {[info exists ::env(PICTURE_LAYERS)] && $::env(PICTURE_LAYERS) ne ""} {
  set shown $::env(PICTURE_LAYERS)
}
set options {}
foreach layer {M1 M2 M3 M4 M5 M6 M7 M8 M9 V1 V2 V3 V4 V5 V6 V7 V8} {
  if {$layer ni $shown} {
    lappend options -display_option [list Layers/$layer false]
  }
}
foreach item {Nets/Power Nets/Ground {Instances/Physical/Fill cell}} {
  lappend options -display_option [list $item false]
}

# A window, width and height in microns, is taken at the die's north-east corner.
if {[info exists ::env(PICTURE_WINDOW)] && $::env(PICTURE_WINDOW) ne ""} {
  lassign $::env(PICTURE_WINDOW) width height
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set east [expr {[$die xMax] / double($dbu)}]
  set north [expr {[$die yMax] / double($dbu)}]
  lappend options -area [list [expr {$east - $width}] [expr {$north - $height}] $east $north]
}
save_image -width $::env(PICTURE_WIDTH) {*}$options $::env(PICTURE_PNG)
