# CELLS OVER MACROS
# Global placement can leave a few cells over a macro. Detailed placement would move them to the
# nearest free rows, which beside a lane can be a channel or the port strip on its far side, and
# the scan chains and the scan enable tree, built from the first placement, would hold them
# there. Each such cell is moved just outside the side of the macro that faces what it connects
# to: the macro's own pins on its nets, and the cells on them that stand clear of every macro.
# A side is taken only where the cell lands in free rows with at least depth um of them beyond:
# the channels between lanes are blocked, and the port strip west of the lanes is too narrow to
# hold a spare cluster, so registers left there would be out of every cluster's reach.
proc macro_exit {halo {depth 0.0}} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set boxes [dict create]
  set keepouts {}
  set margin [expr {round($halo * $dbu)}]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set boxes $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      lappend keepouts [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
        [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
    }
  }
  foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set core [$block getCoreArea]
  set core_box [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]

  set gap [expr {round(($halo + 0.5) * $dbu)}]
  set reach [expr {round($depth * $dbu)}]
  set moved 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [$master getWidth]
    set height [$master getHeight]
    set over {}
    dict for {macro box} $boxes {
      lassign $box x0 y0 x1 y1
      if {$x + $width > $x0 && $x < $x1 && $y + $height > $y0 && $y < $y1} {
        set over $macro
        break
      }
    }
    if {$over eq ""} {
      continue
    }

    # Wide nets (clocks, scan enable) say nothing about where a cell belongs.
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
        continue
      }
      set others [$net getITerms]
      if {[llength $others] > 16} {
        continue
      }
      foreach other $others {
        set other_inst [$other getInst]
        if {$other_inst eq $inst} {
          continue
        }
        if {$other_inst eq $over} {
          lassign [$other getAvgXY] found px py
          if {!$found} {
            continue
          }
        } else {
          lassign [$other_inst getLocation] px py
          set clear 1
          dict for {macro box} $boxes {
            lassign $box bx0 by0 bx1 by1
            if {$px > $bx0 && $px < $bx1 && $py > $by0 && $py < $by1} {
              set clear 0
              break
            }
          }
          if {!$clear} {
            continue
          }
        }
        set sum_x [expr {$sum_x + $px}]
        set sum_y [expr {$sum_y + $py}]
        incr count
      }
    }
    if {$count} {
      set px [expr {$sum_x / $count}]
      set py [expr {$sum_y / $count}]
    } else {
      set px $x
      set py $y
    }

    # The free side that the point lies beyond, or, for a point inside, the nearest free side.
    lassign [dict get $boxes $over] x0 y0 x1 y1
    set sides [list [list [expr {$x0 - $px}] west] [list [expr {$px - $x1}] east] \
      [list [expr {$y0 - $py}] south] [list [expr {$py - $y1}] north]]
    set exits {}
    foreach side [lsort -real -decreasing -index 0 $sides] {
      switch [lindex $side 1] {
        west  { set exit [list [expr {$x0 - $gap - $width}] $y]; set beyond [list -$reach 0] }
        east  { set exit [list [expr {$x1 + $gap}] $y]; set beyond [list $reach 0] }
        south { set exit [list $x [expr {$y0 - $gap - $height}]]; set beyond [list 0 -$reach] }
        north { set exit [list $x [expr {$y1 + $gap}]]; set beyond [list 0 $reach] }
      }
      lappend exits $exit
      lassign $exit ex ey
      lassign $beyond dx dy
      set landing [list $ex $ey [expr {$ex + $width}] [expr {$ey + $height}]]
      set far [list [expr {$ex + min($dx, 0)}] [expr {$ey + min($dy, 0)}] \
        [expr {$ex + $width + max($dx, 0)}] [expr {$ey + $height + max($dy, 0)}]]
      if {[macro_exit_free $landing $core_box $keepouts] && [macro_exit_free $far $core_box $keepouts]} {
        set exits [list $exit]
        break
      }
    }
    lassign [lindex $exits 0] x y
    $inst setLocation $x $y
    incr moved
  }
  puts "macro_exit: $moved cells moved off macros"
}

proc macro_exit_free {box core_box keepouts} {
  lassign $box x0 y0 x1 y1
  lassign $core_box cx0 cy0 cx1 cy1
  if {$x0 < $cx0 || $y0 < $cy0 || $x1 > $cx1 || $y1 > $cy1} {
    return 0
  }
  foreach keepout $keepouts {
    lassign $keepout kx0 ky0 kx1 ky1
    if {$x0 < $kx1 && $kx0 < $x1 && $y0 < $ky1 && $ky0 < $y1} {
      return 0
    }
  }
  return 1
}
