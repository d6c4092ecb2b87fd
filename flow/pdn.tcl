source $::env(FLOW_DIR)/load.tcl

# SUPPLY NETS
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CELL GRID
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
set straps [list M5 $strap_m5 M6 $strap_m6]
if {[info exists strap_m7]} {
  lappend straps M7 $strap_m7 M8 $strap_m8 M9 $strap_m9
}
foreach {layer strap} $straps {
  lassign $strap width spacing pitch offset
  add_pdn_stripe -grid core -layer $layer -width $width -spacing $spacing \
    -pitch $pitch -offset $offset
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# MESH
# pdngen's default via arrays above M6 break the cut spacing rules, so the cut pitch is set
# on M6 to M7 and on M8 to M9, in the lanes' grid too.
if {[info exists strap_m7]} {
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
  add_pdn_connect -grid core -layers {M7 M8}
  add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9
}

# SRAM GRID
# The SRAMs' rails run on M4 and meet the core's M5 straps over the macro. Where the grid has
# straps of its own, it spans the SRAMs' supply pins rather than their outlines, because straps
# that end on the die edge under a flush SRAM would become supply pins on M5.
set sram_span {}
if {[info exists sram_strap_m5]} {
  set sram_span -grid_over_pg_pins
}
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeregfile_64x64 \
  -halo [list $macro_halo $macro_halo $macro_halo $macro_halo] {*}$sram_span
add_pdn_connect -grid sram -layers {M4 M5}

# The lane's SRAMs draw over half its power through their M4 rails, which straps at the core's
# pitch cross only once or twice, so the lane puts dense M5 straps over them, joined to M6.
if {[info exists sram_strap_m5]} {
  lassign $sram_strap_m5 width spacing pitch offset
  add_pdn_stripe -grid sram -layer M5 -width $width -spacing $spacing -pitch $pitch \
    -offset $offset
  add_pdn_connect -grid sram -layers {M5 M6}
}

# LANE GRID
# A lane's supply pins are its M6 straps, which the top's M7 straps cross.
if {[info exists lane_master]} {
  define_pdn_grid -name lane -voltage_domains CORE -macro -cells $lane_master \
    -halo [list $macro_halo $macro_halo $macro_halo $macro_halo]
  add_pdn_connect -grid lane -layers {M6 M7} -cut_pitch $cut_pitch_m6_m7
}

pdngen

write_db $::env(BUILD_DIR)/pdn.odb
write_def $::env(BUILD_DIR)/pdn.def
