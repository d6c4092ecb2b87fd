source $::env(FLOW_DIR)/load.tcl
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set out $::env(VIEW_DIR)

# TIMING AND PARASITICS
# One corner is loaded. The platform has a single rules file, so the SPEF of every corner is
# extracted with the same rules. The timing model takes an extraction of its own, because the
# one for SPEF is not handed to the timer.
if {$::env(VIEW) eq "timing"} {
  set corner [string tolower $::env(CORNER)]
  set ::clock_tree_built 1
  read_sdc $::env(SDC)

  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/${top_module}_$corner.spef

  extract_for_timer $platform/rcx_patterns.rules
  write_timing_model -library_name ${top_module}_$corner -cell_name $top_module \
    $out/${top_module}_$corner.lib
}

# NETLISTS
if {$::env(VIEW) eq "netlist"} {
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(FILLER|TAPCELL|DECAP)} [$master getName]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical $out/$top_module.v
  write_verilog -include_pwr_gnd -remove_cells $physical $out/${top_module}_pg.v
}

# LEF
if {$::env(VIEW) eq "lef"} {
  # The rails that reach the die edge are supply pins of the routed block as well. Each supply
  # pin is rebuilt with its shapes on the supply pin layer alone, where the level above connects.
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} {
      continue
    }
    set kept {}
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getName] eq $supply_pin_layer} {
          lappend kept [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
      odb::dbBPin_destroy $bpin
    }
    if {![llength $kept]} {
      error "[$bterm getName] has no pin on $supply_pin_layer"
    }
    set bpin [odb::dbBPin_create $bterm]
    foreach shape $kept {
      odb::dbBox_create $bpin {*}$shape
    }
    $bpin setPlacementStatus FIRM
  }

  # Signal layers are closed over the whole die, as in the block's own abstract.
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
  write_abstract_lef -bloat_occupied_layers $out/$top_module.lef
}
