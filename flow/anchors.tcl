# ----------------------------------------------------------------------
# anchors.tcl    Port registers placed beside their pins
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ======================================================================
# Free sites by row
# ======================================================================

# Each row keeps a list of occupied spans, taps and macros first. The
# flow sources this file inside a procedure, so the tables are global.
global rows taken row_height
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
}

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

array set taken {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    set box [$inst getBBox]
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      lappend taken($y) [list [$box xMin] [$box xMax]]
    }
  }
}

# Nearest free span of the instance's width to (x, y), at most 20 um
# away in x and five rows away in y. The instance is held there FIRM
# through global placement, and released for the detailed placement.
proc anchor {inst x y} {
  global rows taken row_height
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1 site orient
    set dy [expr {abs($row_y - $y)}]
    if {$dy > 5 * $row_height} {
      continue
    }
    set base [expr {$row_x0 + (($x - $row_x0) / $site) * $site}]
    for {set step 0} {$step < 20000 / $site} {incr step} {
      foreach candidate [list [expr {$base - $step * $site}] [expr {$base + $step * $site}]] {
        if {$candidate < $row_x0 || $candidate + $width > $row_x1} {
          continue
        }
        set free 1
        foreach span [expr {[info exists taken($row_y)] ? $taken($row_y) : {}}] {
          if {$candidate < [lindex $span 1] && $candidate + $width > [lindex $span 0]} {
            set free 0
            break
          }
        }
        if {$free} {
          set cost [expr {abs($candidate - $x) + $dy}]
          if {$best eq {} || $cost < [lindex $best 0]} {
            set best [list $cost $candidate $row_y $orient]
          }
          break
        }
      }
      if {$best ne {} && $step * $site > [lindex $best 0]} {
        break
      }
    }
  }
  if {$best eq {}} {
    utl::error FLW 930 "no free site for [$inst getName] near ($x, $y)"
  }
  lassign $best cost x y orient
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus FIRM
  lappend taken($y) [list $x [expr {$x + $width}]]
}

# ======================================================================
# Digest output registers
# ======================================================================

# Each output register stands 2 um inside the east edge of the core, at
# the height of its pin, so that the digest crosses the lanes as the
# queue's 128 wires spread over the whole pin span
set anchored 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match dout_data* $port] && $port ne "dout_valid"} {
    continue
  }
  set register [$block findInst "u_dout.[string map {[ \\[ ] \\]} $port]\$_DFFE_PP_"]
  if {$register eq "NULL"} {
    utl::error FLW 931 "no output register for $port"
  }
  set pin_box [$bterm getBBox]
  anchor $register [expr {[$core xMax] - 2 * $dbu - [[$register getMaster] getWidth]}] \
    [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - 135}]
  incr anchored
}
puts "Anchors: $anchored digest output registers"
