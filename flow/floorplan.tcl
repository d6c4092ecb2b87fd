source $::env(FLOW_DIR)/load.tcl
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# A multiple of step, in whole nanometres; mode is ceil, floor or round.
proc snap {value step {mode ceil}} {
  set steps [expr {$value / $step}]
  switch $mode {
    ceil {set steps [expr {ceil($steps - 1e-6)}]}
    floor {set steps [expr {floor($steps + 1e-6)}]}
    round {set steps [expr {round($steps)}]}
  }
  return [expr {round($steps * $step * 1000) / 1000.0}]
}

# The number in an instance name, such as the lane in u_lane[3] or u_slip_correct[3].
proc index_of {inst} {
  regexp {\[(\d+)\]} [string map {\\ {}} [$inst getName]] -> index
  return $index
}

# AREAS
set cell_area 0.0
set macro_area 0.0
set macros [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  if {[$master isBlock]} {
    dict lappend macros [$master getName] $inst
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# Taps count into the utilization, at one tap a tap distance in each row.
set tap [$db findMaster $tap_master]
set tap_share [expr {[microns [$tap getWidth]] / $tap_distance}]
set sram [$db findMaster fakeregfile_64x64]
set sram_width [microns [$sram getWidth]]
set sram_height [microns [$sram getHeight]]
set pin_layer [[$db getTech] findLayer $pin_layer_horizontal]
set pin_pitch [microns [$pin_layer getPitch]]

# DIE
if {$floorplan_style eq "pair"} {
  # The SRAM pair and the gap between them set the least height.
  set core_area [expr {($cell_area + $macro_area) / ($core_utilization - $tap_share)}]
  set height [expr {max(sqrt($core_area / $aspect_max), 2 * $sram_height + $macro_gap_min)}]
  set height [snap $height $step_y]
  set width [snap [expr {$core_area / $height}] $step_x]
} else {
  # The lane column sets the height, and the logic column takes the width that the top's own
  # cells need at the utilization, on what the lanes and SRAMs leave free.
  set lane [$db findMaster $lane_master]
  set lane_width [microns [$lane getWidth]]
  set lane_height [microns [$lane getHeight]]
  set lanes [llength [dict get $macros $lane_master]]
  set lane_pitch [snap [expr {$lane_height + $lane_channel}] $step_y]
  set height [snap [expr {$north_strip + ($lanes - 1) * $lane_pitch + $lane_height}] $step_y]
  set sram_column [expr {$sram_width + 2 * $macro_halo}]
  set fixed_width [expr {$port_strip + $lane_width + $spine_width + $sram_column + $fec_strip}]
  set free_area [expr {$cell_area / ($core_utilization - $tap_share)}]
  set needed [expr {($free_area + $macro_area) / $height}]
  set width [snap [expr {max($needed, $fixed_width + $logic_min_width)}] $step_x]
}

# A fixed outline in the settings stands in for the sized one.
if {[info exists die_outline]} {
  puts "floorplan: sized die $width x $height um, fixed outline $die_outline um"
  lassign $die_outline width height
}
puts "floorplan: cells [format %.1f $cell_area] um2, macros [format %.1f $macro_area] um2,\
  die $width x $height um"

initialize_floorplan -die_area [list 0 0 $width $height] \
  -core_area [list 0 0 $width $height] -site $site_name
source $platform/openRoad/make_tracks.tcl

# MACROS
# Macros stay on the pin layer's tracks, so a macro that should touch an edge may sit up to one
# track pitch inside it.
proc place_one {inst x y orientation} {
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
}

if {$floorplan_style eq "pair"} {
  # The pair stands in the middle, one at each edge, mirrored so that the pins face east.
  set pair [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} \
    [dict get $macros fakeregfile_64x64]]
  set x [snap [expr {($width - $sram_width) / 2.0}] $step_x round]
  set north_y [snap [expr {$height - $sram_height}] $pin_pitch floor]
  place_one [lindex $pair 0] $x $north_y $macro_orientation
  place_one [lindex $pair 1] $x 0.0 $macro_orientation
} else {
  # Lane 0 is at the north. Each lane's SRAM pair stands in the lookback column beside it,
  # pins facing west to the correctors.
  set lane_x [snap $port_strip $step_x]
  set sram_x [snap [expr {$width - $fec_strip - $macro_halo - $sram_width}] $step_x floor]
  foreach inst [dict get $macros $lane_master] {
    set index [index_of $inst]
    set y [expr {($lanes - 1 - $index) * $lane_pitch}]
    place_one $inst $lane_x $y $lane_orientation
    dict set lane_y $index $y
  }
  foreach inst [dict get $macros fakeregfile_64x64] {
    set index [index_of $inst]
    set base [dict get $lane_y $index]
    if {[string match *_high* [$inst getName]]} {
      set y [snap [expr {$base + $lane_height - $sram_height}] $pin_pitch floor]
    } else {
      set y [snap $base $pin_pitch]
    }
    place_one $inst $sram_x $y $macro_orientation
  }

  # Units that serve every lane are held to the middle of the logic column, where the longest
  # trip to a lane's corrector is half the column, and the clock unit to the north strip. Only
  # registers keep their unit's name after synthesis, so the rest of each unit follows them.
  # The middle box leaves the spine out: detailed placement keeps cells of no group out of a
  # region, and moved lane 3's clock tap 25 um from its pin (release run 1).
  set boxes [dict create \
    middle [list [expr {$lane_x + $lane_width + $spine_width}] [expr {($height - $middle_height) / 2}] \
      [expr {$sram_x - $macro_halo}] [expr {($height + $middle_height) / 2}]] \
    north [list 0 [expr {$height - $north_strip}] $width $height]]
  foreach {name units} $unit_regions {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType INCLUSIVE
    lassign [dict get $boxes $name] x0 y0 x1 y1
    odb::dbBox_create $region [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] \
      [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}]
    set group [odb::dbGroup_create $region $name]
    foreach inst [$block getInsts] {
      foreach unit $units {
        if {[string first "$unit." [$inst getName]] == 0} {
          $group addInst $inst
        }
      }
    }
    puts "floorplan: [llength [$group getInsts]] cells held to the $name region"
  }
}

# LANE CHANNELS
# The channels between lanes carry routes only on the layers that the lanes leave free, and the
# placer filled them with the tracker's and correctors' logic, whose nets then detoured along
# them (slews up to 500 ps at SS, cpe_top-route-5). A level can keep its logic out of the
# channels with soft blockages, which still take the repair's buffers.
if {$floorplan_style eq "column" && [info exists lane_channel_blockage] && $lane_channel_blockage} {
  set bottoms [lsort -real [dict values $lane_y]]
  foreach bottom [lrange $bottoms 0 end-1] next [lrange $bottoms 1 end] {
    set blockage [odb::dbBlockage_create $block [expr {round($lane_x * $dbu)}] \
      [expr {round(($bottom + $lane_height) * $dbu)}] \
      [expr {round(($lane_x + $lane_width) * $dbu)}] [expr {round($next * $dbu)}]]
    $blockage setSoft
  }
  puts "floorplan: [expr {[llength $bottoms] - 1}] lane channels held free of logic"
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
