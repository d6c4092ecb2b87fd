# CELLS OVER MACROS
# Global placement can leave a few cells over a macro. Detailed placement would move them to the
# nearest free rows, which beside a lane can be a channel or the port strip on its far side, and
# the scan chains and the scan enable tree, built from the first placement, would hold them
# there. Each such cell is moved just outside the side of the macro that faces what it connects
# to: the macro's own pins on its nets, and the cells on them that stand clear of every macro.
proc macro_exit {halo} {
  set block [ord::get_db_block]
  set boxes [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      dict set boxes $inst [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  set gap [expr {round(($halo + 0.5) * [$block getDbUnitsPerMicron])}]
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

    # The side that the point lies beyond, or, for a point inside, the nearest side.
    lassign [dict get $boxes $over] x0 y0 x1 y1
    set sides [list [list [expr {$x0 - $px}] west] [list [expr {$px - $x1}] east] \
      [list [expr {$y0 - $py}] south] [list [expr {$py - $y1}] north]]
    switch [lindex [lsort -real -decreasing -index 0 $sides] 0 1] {
      west  { set x [expr {$x0 - $gap - $width}] }
      east  { set x [expr {$x1 + $gap}] }
      south { set y [expr {$y0 - $gap - $height}] }
      north { set y [expr {$y1 + $gap}] }
    }
    $inst setLocation $x $y
    incr moved
  }
  puts "macro_exit: $moved cells moved off macros"
}
