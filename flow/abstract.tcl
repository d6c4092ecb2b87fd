source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]

# TIMING VIEW
# The lane is routed, so its clocks are propagated and its wires extracted. One corner is loaded.
if {$::env(VIEW) eq "timing"} {
  set corner [string tolower $::env(CORNER)]
  set ::clock_tree_built 1
  read_sdc $::env(SDC)
  extract_for_timer $platform/rcx_patterns.rules
  write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
    $::env(VIEW_DIR)/${top_module}_$corner.lib
}

# LEF VIEW
# The lane's signal layers are closed over the whole die, so the top's wires keep to the
# layers above them.
if {$::env(VIEW) eq "lef"} {
  set die [$block getDieArea]
  lassign $signal_layers bottom top
  set inside 0
  foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {$name eq $bottom} {
      set inside 1
    }
    if {$inside && [$layer getType] eq "ROUTING"} {
      odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] [$die xMax] [$die yMax]
    }
    if {$name eq $top} {
      set inside 0
    }
  }
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_DIR)/$top_module.lef
}
