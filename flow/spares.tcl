# SPARE CELLS
# Clusters of spare gates and flops for later changes in metal only. Each cluster is laid out as
# a small block of rows at a point of the core that its footprint leaves free of macros, halos
# and blockages, and joins the group of the region it stands in. Points are chosen after global
# placement: first one beside each anchor group of registers, then farthest-point picks with a
# few centroid moves, until the level has its share of cells and every register lies within
# reach of a cluster. Gate inputs and every flop input are tied low by the cluster's own tie
# cell, and outputs stay open.
set spare_block [ord::get_db_block]
set spare_dbu [$spare_block getDbUnitsPerMicron]

proc spare_um {value} {
  global spare_dbu
  return [expr {$value / double($spare_dbu)}]
}

# FOOTPRINT
set spare_masters {}
set spare_row_width 0.0
set spare_total_width 0.0
foreach name $spare_cells {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spares: no cell $name"
  }
  lappend spare_masters $master
  set spare_total_width [expr {$spare_total_width + [spare_um [$master getWidth]]}]
}
set spare_tie_master [[ord::get_db] findMaster $spare_tie_cell]
if {$spare_tie_master eq "NULL"} {
  error "spares: no cell $spare_tie_cell"
}
set spare_rows_per_cluster [expr {int(ceil(($spare_total_width + [spare_um [$spare_tie_master getWidth]]) \
  / $spare_cluster_width)) + 1}]
set first_row [lindex [$spare_block getRows] 0]
set row_height [spare_um [[$first_row getSite] getHeight]]
set site_width [spare_um [[$first_row getSite] getWidth]]
set footprint_height [expr {$spare_rows_per_cluster * $row_height}]

# ROWS
set core [$spare_block getCoreArea]
set core_box [list [spare_um [$core xMin]] [spare_um [$core yMin]] [spare_um [$core xMax]] [spare_um [$core yMax]]]
set row_orient [dict create]
set row_x0 [dict create]
foreach row [$spare_block getRows] {
  set box [$row getBBox]
  dict set row_orient [$box yMin] [$row getOrient]
  dict set row_x0 [$box yMin] [$box xMin]
}

# KEEP-OUTS
set keepouts {}
foreach inst [$spare_block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[spare_um [$box xMin]] - $macro_halo}] [expr {[spare_um [$box yMin]] - $macro_halo}] \
      [expr {[spare_um [$box xMax]] + $macro_halo}] [expr {[spare_um [$box yMax]] + $macro_halo}]]
  }
}
foreach blockage [$spare_block getBlockages] {
  set box [$blockage getBBox]
  lappend keepouts [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
}
if {[info exists spare_keepouts]} {
  lappend keepouts {*}$spare_keepouts
}

proc overlaps {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 < $bx1 && $bx0 < $ax1 && $ay0 < $by1 && $by0 < $ay1}]
}

# CANDIDATE POINTS
# A point is the lower left corner of a footprint, on the site and row grid.
set candidates {}
lassign $core_box core_x0 core_y0 core_x1 core_y1
set margin 1.0
for {set y [expr {$core_y0 + $margin}]} {$y + $footprint_height + $margin <= $core_y1} {set y [expr {$y + $spare_grid}]} {
  for {set x [expr {$core_x0 + $margin}]} {$x + $spare_cluster_width + $margin <= $core_x1} {set x [expr {$x + $spare_grid}]} {
    set box [list $x $y [expr {$x + $spare_cluster_width}] [expr {$y + $footprint_height}]]
    set free 1
    foreach keepout $keepouts {
      if {[overlaps $box $keepout]} {
        set free 0
        break
      }
    }
    if {$free} {
      lappend candidates [list [expr {$x + $spare_cluster_width / 2}] [expr {$y + $footprint_height / 2}]]
    }
  }
}
if {![llength $candidates]} {
  error "spares: no free point for a cluster"
}

# The nearest point whose footprint keeps clear of the clusters given, and, where boxes are
# given, lies wholly inside one of them.
proc nearest_candidate {x y {others {}} {boxes {}}} {
  global candidates spare_cluster_width footprint_height
  set best {}
  set best_distance 1e30
  foreach point $candidates {
    lassign $point px py
    set distance [expr {($px - $x) ** 2 + ($py - $y) ** 2}]
    if {$distance >= $best_distance} {
      continue
    }
    set clear 1
    foreach other $others {
      lassign $other ox oy
      if {abs($ox - $px) < $spare_cluster_width + 0.5 && abs($oy - $py) < $footprint_height + 0.5} {
        set clear 0
        break
      }
    }
    if {$clear && [llength $boxes]} {
      set clear 0
      foreach box $boxes {
        lassign $box bx0 by0 bx1 by1
        if {$px - $spare_cluster_width / 2 >= $bx0 && $px + $spare_cluster_width / 2 <= $bx1 &&
            $py - $footprint_height / 2 >= $by0 && $py + $footprint_height / 2 <= $by1} {
          set clear 1
          break
        }
      }
    }
    if {$clear} {
      set best_distance $distance
      set best $point
    }
  }
  if {$best eq ""} {
    error "spares: no free point near $x $y"
  }
  return $best
}

# The boxes, in um, of the region that holds a point, or none.
proc region_boxes {x y} {
  global spare_block spare_dbu
  foreach group [$spare_block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    set boxes {}
    set inside 0
    foreach box [$region getBoundaries] {
      lappend boxes [list [spare_um [$box xMin]] [spare_um [$box yMin]] [spare_um [$box xMax]] [spare_um [$box yMax]]]
      if {$x * $spare_dbu >= [$box xMin] && $x * $spare_dbu < [$box xMax] &&
          $y * $spare_dbu >= [$box yMin] && $y * $spare_dbu < [$box yMax]} {
        set inside 1
      }
    }
    if {$inside} {
      return $boxes
    }
  }
  return {}
}

# REGISTERS
set registers {}
set placed_cells 0
foreach inst [$spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP" || [$master isBlock]} {
    continue
  }
  incr placed_cells
  if {[$master isSequential]} {
    lassign [$inst getLocation] x y
    lappend registers [list [$inst getName] \
      [expr {[spare_um $x] + [spare_um [$master getWidth]] / 2}] [expr {[spare_um $y] + $row_height / 2}]]
  }
}
set cluster_size [expr {[llength $spare_cells] + 1}]
set wanted [expr {int(ceil($spare_share * $placed_cells / $cluster_size))}]
puts "spares: $placed_cells cells and [llength $registers] registers placed, $wanted clusters wanted"

# ANCHORS
set clusters {}
set anchored 0
if {[info exists spare_anchor]} {
  lassign $spare_anchor pattern bits
  set groups [dict create]
  foreach register $registers {
    lassign $register name x y
    if {[regexp $pattern $name -> index]} {
      dict lappend groups [expr {$index / $bits}] [list $x $y]
    }
  }
  foreach key [lsort -integer [dict keys $groups]] {
    set points [dict get $groups $key]
    set sum_x 0.0
    set sum_y 0.0
    foreach point $points {
      lassign $point x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    # An anchor's clusters stand inside its registers' region, beside them.
    set anchor_x [expr {$sum_x / [llength $points]}]
    set anchor_y [expr {$sum_y / [llength $points]}]
    for {set copy 0} {$copy < $spare_anchor_clusters} {incr copy} {
      lappend clusters [nearest_candidate $anchor_x $anchor_y $clusters [region_boxes $anchor_x $anchor_y]]
      incr anchored
    }
  }
  if {[dict size $groups] != $spare_anchor_groups} {
    error "spares: [dict size $groups] anchor groups match $pattern, not $spare_anchor_groups"
  }
}

# FARTHEST POINTS
proc nearest_distances {} {
  global registers clusters
  set distances {}
  foreach register $registers {
    lassign $register name x y
    set best 1e30
    foreach cluster $clusters {
      lassign $cluster cx cy
      set best [expr {min($best, ($cx - $x) ** 2 + ($cy - $y) ** 2)}]
    }
    lappend distances $best
  }
  return $distances
}

proc farthest_register {distances} {
  global registers
  set worst -1
  set index 0
  foreach distance $distances {
    if {$distance > $worst} {
      set worst $distance
      set found $index
    }
    incr index
  }
  return [list [lindex $registers $found] [expr {sqrt($worst)}]]
}

proc add_farthest {} {
  global clusters
  lassign [farthest_register [nearest_distances]] register distance
  lassign $register name x y
  lappend clusters [nearest_candidate $x $y $clusters]
  return $distance
}

if {![llength $clusters]} {
  lassign [lindex $registers 0] name x y
  lappend clusters [nearest_candidate $x $y]
}
while {[llength $clusters] < $wanted} {
  add_farthest
}

# CENTROID MOVES
for {set round 0} {$round < $spare_rounds} {incr round} {
  set sums [dict create]
  foreach register $registers {
    lassign $register name x y
    set best 1e30
    set index 0
    foreach cluster $clusters {
      lassign $cluster cx cy
      set distance [expr {($cx - $x) ** 2 + ($cy - $y) ** 2}]
      if {$distance < $best} {
        set best $distance
        set owner $index
      }
      incr index
    }
    dict lappend sums $owner [list $x $y]
  }
  set moved {}
  set index 0
  foreach cluster $clusters {
    if {$index < $anchored || ![dict exists $sums $index]} {
      lappend moved $cluster
    } else {
      set points [dict get $sums $index]
      set sum_x 0.0
      set sum_y 0.0
      foreach point $points {
        lassign $point x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      lappend moved [nearest_candidate [expr {$sum_x / [llength $points]}] \
        [expr {$sum_y / [llength $points]}] [concat $moved [lrange $clusters $index+1 end]]]
    }
    incr index
  }
  set clusters $moved
}

# REACH
# A level may aim inside its reach, for the cells that legalization and repair move later.
set aim [expr {[info exists spare_aim] ? $spare_aim : $spare_reach}]
lassign [farthest_register [nearest_distances]] register reach
while {$reach > $aim} {
  add_farthest
  set before [list $register $reach]
  lassign [farthest_register [nearest_distances]] register reach
  if {[list $register $reach] eq $before} {
    error "spares: [lindex $register 0] stays [format %.1f $reach] um from every free point"
  }
}
puts "spares: [llength $clusters] clusters, $anchored of them anchored, farthest register\
  [format %.1f $reach] um from a cluster at global placement"

# CLUSTERS
proc region_group {x y} {
  global spare_block spare_dbu
  foreach group [$spare_block getGroups] {
    set region [$group getRegion]
    if {$region eq "NULL"} {
      continue
    }
    foreach box [$region getBoundaries] {
      if {$x * $spare_dbu >= [$box xMin] && $x * $spare_dbu < [$box xMax] &&
          $y * $spare_dbu >= [$box yMin] && $y * $spare_dbu < [$box yMax]} {
        return $group
      }
    }
  }
  return NULL
}

proc place_spare {inst x y} {
  global spare_dbu row_orient row_x0 core_y0 row_height site_width
  set row_y [expr {round(($core_y0 + floor(($y - $core_y0) / $row_height + 1e-6) * $row_height) * $spare_dbu)}]
  if {![dict exists $row_orient $row_y]} {
    error "spares: no row at [spare_um $row_y] um for [$inst getName]"
  }
  set x0 [dict get $row_x0 $row_y]
  set site [expr {round($site_width * $spare_dbu)}]
  set column [expr {$x0 + round(($x * $spare_dbu - $x0) / double($site)) * $site}]
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $column $row_y
  $inst setPlacementStatus PLACED
}

set spare_insts {}
set number 0
set held [dict create]
foreach cluster $clusters {
  lassign $cluster cx cy
  set x0 [expr {$cx - $spare_cluster_width / 2}]
  set y [expr {$cy - $footprint_height / 2}]
  set group [region_group $cx $cy]
  set prefix spare_${number}

  set tie [odb::dbInst_create $spare_block $spare_tie_master ${prefix}_tie]
  set tie_net [odb::dbNet_create $spare_block ${prefix}_low]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} {
      $iterm connect $tie_net
    }
  }
  set cells [list $tie]
  set index 0
  foreach master $spare_masters {
    set inst [odb::dbInst_create $spare_block $master ${prefix}_[incr index]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }
  $tie_net setDoNotTouch 1

  set x $x0
  foreach inst $cells {
    set width [spare_um [[$inst getMaster] getWidth]]
    if {$x + $width > $x0 + $spare_cluster_width + 1e-6} {
      set x $x0
      set y [expr {$y + $row_height}]
    }
    place_spare $inst $x $y
    set x [expr {$x + $width}]
    if {$group ne "NULL"} {
      $group addInst $inst
    }
    # Flops stay free of dont_touch, which stops the tree builder; their pins are all tied.
    if {![[$inst getMaster] isSequential]} {
      $inst setDoNotTouch 1
    }
    lappend spare_insts $inst
  }
  if {$group ne "NULL"} {
    dict incr held [$group getName]
  }
  incr number
}
global_connect
set regions [join [lmap {name count} $held {string cat "$count in $name"}] ", "]
puts "spares: [llength $spare_insts] cells in $number clusters[expr {[dict size $held] ? ", $regions" : ""}]"
