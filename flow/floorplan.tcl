source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# CORE SIZE
set cell_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  set cell_area [expr {$cell_area + $area}]
  if {[$master isBlock]} {
    lappend macros $inst
  }
}

# Taps are counted into the utilization, one per tap distance in each row and two row ends.
set tap [[ord::get_db] findMaster $tap_master]
set tap_width [expr {[$tap getWidth] / double($dbu)}]
set tap_share [expr {$tap_width / $tap_distance}]
set core_area [expr {$cell_area / ($core_utilization - $tap_share)}]

# The SRAM pair and its gap set the least height.
set macro_master [[lindex $macros 0] getMaster]
set macro_width [expr {[$macro_master getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master getHeight] / double($dbu)}]
set height [expr {max(sqrt($core_area / $aspect_max), 2 * $macro_height + $macro_gap_min)}]
set height [expr {ceil($height / $step_y) * $step_y}]
set width [expr {ceil($core_area / $height / $step_x) * $step_x}]
puts "floorplan: cells and macros [format %.1f $cell_area] um2, core $width x $height um"

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] -site $site_name
source $platform/openRoad/make_tracks.tcl

# MACROS
# The pair stands in the middle, mirrored so that the pins face east. The north one sits up to
# 32 nm below the edge, so that its M4 pins stay on the M4 tracks.
set names {}
foreach inst $macros {
  lappend names [$inst getName]
}
set names [lsort $names]
set macro_x [expr {round(($width - $macro_width) / 2.0 / $step_x) * $step_x}]
set pin_layer [[[ord::get_db] getTech] findLayer $pin_layer_horizontal]
set track [expr {[$pin_layer getPitch] / double($dbu)}]
set north_y [expr {floor(($height - $macro_height) / $track) * $track}]
foreach name $names y [list $north_y 0.0] {
  place_macro -macro_name $name -location [list $macro_x $y] \
    -orientation $macro_orientation -exact
  [$block findInst $name] setPlacementStatus FIRM
}

# TAPS
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# PINS
# Each port goes to the edge of the first pattern that it matches.
set edges [dict create]
foreach port [get_ports *] {
  set name [get_full_name $port]
  foreach {edge patterns} $pin_sides {
    if {[lsearch -exact [lmap pattern $patterns {string match $pattern $name}] 1] >= 0} {
      dict lappend edges $edge $name
      break
    }
  }
}
dict for {edge names} $edges {
  set_io_pin_constraint -pin_names $names -region $edge:*
}
place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical \
  -corner_avoidance 1.0

write_db $::env(BUILD_DIR)/floorplan.odb
write_def $::env(BUILD_DIR)/floorplan.def
