# ----------------------------------------------------------------------
# spares.tcl    Spare-cell islands after global placement
# ----------------------------------------------------------------------

# The grade's own hook runs first, so that the placement is release 1.2's
# up to this point
source [file join [file dirname [info script]] anchors_release.tcl]

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

# ======================================================================
# Rows and fixed cells
# ======================================================================

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Row segments and the cells that detailed placement can't move, by row
foreach row [$block getRows] {
  set y [lindex [$row getOrigin] 1]
  set box [$row getBBox]
  dict lappend ::spare_segments $y [list [$box xMin] [$box xMax]]
  dict set ::spare_orient $y [$row getOrient]
  dict set ::spare_taken $y {}
}
foreach inst [$block getInsts] {
  if {[$inst isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED}} {
    continue
  }
  set box [$inst getBBox]
  for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
    if {[dict exists $::spare_taken $y]} {
      dict lappend ::spare_taken $y [list [$box xMin] [$box xMax]]
    }
  }
}

# Macros with their halo, and full placement blockages. An island may
# stand on a partial blockage, which only lowers the density there.
set halo_x [expr {round($::env(SPARE_MACRO_HALO) * $dbu)}]
set halo_y $halo_x
set keepouts {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
                           [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]]
  }
}
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    continue
  }
  set box [$blockage getBBox]
  lappend keepouts [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# ======================================================================
# Island contents
# ======================================================================

# SPARE_MIX lists each gate master with its count in an island
set gates {}
foreach {master count} $::env(SPARE_MIX) {
  for {set index 0} {$index < $count} {incr index} {
    lappend gates $master
  }
}
set tie_low  $::env(SPARE_TIE_LOW)
set tie_high $::env(SPARE_TIE_HIGH)
set flop     $::env(SPARE_FLOP)

proc kind {master} {
  return [string tolower [lindex [split $master _] 0]]
}

# Island cells in placement order, widest first, so that rows fill evenly
set cells [list [list $tie_low tielo_0] [list $tie_low tielo_1] [list $tie_high tiehi_0] \
                [list $flop dff_0] [list $flop dff_1]]
set numbers [dict create]
foreach master $gates {
  set name [kind $master]
  dict incr numbers $name
  lappend cells [list $master ${name}_[expr {[dict get $numbers $name] - 1}]]
}
set island_width 0
foreach cell $cells {
  incr island_width [expr {[[$db findMaster [lindex $cell 0]] getWidth] + $::env(SPARE_GAP_SITES) * $site_width}]
}
set island_rows $::env(SPARE_ROWS)
set island_span [expr {$island_width / $island_rows + 2 * $site_width}]

# ======================================================================
# Island places
# ======================================================================

proc inside {x y box margin_x margin_y} {
  lassign $box x0 y0 x1 y1
  return [expr {$x > $x0 - $margin_x && $x < $x1 + $margin_x && $y > $y0 - $margin_y && $y < $y1 + $margin_y}]
}

# A place inside a keep-out moves to the nearest side of it that is free
proc free_place {x y keepouts margin_x margin_y core} {
  foreach box $keepouts {
    if {![inside $x $y $box $margin_x $margin_y]} {
      continue
    }
    lassign $box x0 y0 x1 y1
    set best {}
    foreach candidate [list [list [expr {$x0 - $margin_x}] $y] [list [expr {$x1 + $margin_x}] $y] \
                            [list $x [expr {$y0 - $margin_y}]] [list $x [expr {$y1 + $margin_y}]]] {
      lassign $candidate cx cy
      if {$cx < [$core xMin] + $margin_x || $cx > [$core xMax] - $margin_x ||
          $cy < [$core yMin] + $margin_y || $cy > [$core yMax] - $margin_y} {
        continue
      }
      set blocked 0
      foreach other $keepouts {
        if {[inside $cx $cy $other $margin_x $margin_y]} {
          set blocked 1
        }
      }
      set distance [expr {abs($cx - $x) + abs($cy - $y)}]
      if {!$blocked && ($best eq "" || $distance < [lindex $best 0])} {
        set best [list $distance $cx $cy]
      }
    }
    if {$best eq ""} {
      utl::error FLW 950 "spares: no free place near ([expr {$x / $dbu}], [expr {$y / $dbu}]) um"
    }
    return [lrange $best 1 2]
  }
  return [list $x $y]
}

# Centre of a module's cells as global placement left them
proc module_centre {block prefix} {
  set xs 0
  set ys 0
  set count 0
  foreach inst [$block getInsts] {
    if {[string match $prefix [$inst getName]]} {
      lassign [$inst getLocation] x y
      incr xs $x
      incr ys $y
      incr count
    }
  }
  if {$count == 0} {
    utl::error FLW 951 "spares: no cell matches $prefix"
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

# A grid over the core, then one island beside the ring node and one
# beside the sequencer, where control changes land
set margin_x [expr {$island_span / 2 + $site_width}]
set margin_y [expr {$island_rows * $row_height / 2 + $row_height}]
lassign $::env(SPARE_GRID) columns grid_rows
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $grid_rows}]
set islands {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    set x [expr {round([$core xMin] + ($column + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($row + 0.5) * $pitch_y)}]
    lappend islands [list r${row}c${column} {*}[free_place $x $y $keepouts $margin_x $margin_y $core]]
  }
}
lappend islands [list ring {*}[free_place {*}[module_centre $block u_ring_node.*] $keepouts $margin_x $margin_y $core]]
lappend islands [list seq  {*}[free_place {*}[module_centre $block u_sequencer.*] $keepouts $margin_x $margin_y $core]]

# ======================================================================
# Placement
# ======================================================================

# The first free site at or after x in a row, clear of fixed cells and
# earlier spares by the gap
proc first_free {y x width gap} {
  set moved 1
  while {$moved} {
    set moved 0
    foreach taken [dict get $::spare_taken $y] {
      lassign $taken x0 x1
      if {$x < $x1 + $gap && $x + $width + $gap > $x0} {
        set x [expr {$x1 + $gap}]
        set moved 1
      }
    }
  }
  foreach segment [dict get $::spare_segments $y] {
    lassign $segment x0 x1
    if {$x >= $x0 && $x + $width <= $x1} {
      return $x
    }
  }
  return -1
}

set row_ys [lsort -integer [dict keys $::spare_segments]]
set gap    [expr {$::env(SPARE_GAP_SITES) * $site_width}]
set placed 0
foreach island $islands {
  lassign $island name centre_x centre_y

  # The island's rows, centred on the place
  set first 0
  foreach y $row_ys {
    if {$y + $row_height / 2 <= $centre_y - $island_rows * $row_height / 2} {
      incr first
    }
  }
  set first [expr {min($first, [llength $row_ys] - $island_rows)}]
  set start [expr {$centre_x - $island_span / 2}]
  set start [expr {[$core xMin] + (($start - [$core xMin]) / $site_width) * $site_width}]

  set row_index $first
  set x $start
  foreach cell $cells {
    lassign $cell master_name kind_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      utl::error FLW 952 "spares: no master $master_name"
    }
    set width [$master getWidth]
    while {1} {
      set y [lindex $row_ys $row_index]
      if {$x + $width > $start + $island_span} {
        incr row_index
        set x $start
        if {$row_index >= $first + $island_rows + 2} {
          utl::error FLW 953 "spares: island $name does not fit at ([expr {$centre_x / $dbu}], [expr {$centre_y / $dbu}]) um"
        }
        continue
      }
      set free [first_free $y $x $width $gap]
      if {$free < 0 || $free + $width > $start + $island_span} {
        set x [expr {$start + $island_span}]
        continue
      }
      break
    }
    set inst [odb::dbInst_create $block $master spare_${name}_${kind_name}]
    $inst setOrient [dict get $::spare_orient $y]
    $inst setLocation $free $y
    $inst setPlacementStatus LOCKED
    dict lappend ::spare_taken $y [list $free [expr {$free + $width}]]
    set x [expr {$free + $width + $gap}]
    incr placed
  }
  puts [format "Spare island %s at (%.3f, %.3f) um" $name [expr {double($centre_x) / $dbu}] [expr {double($centre_y) / $dbu}]]
}

# ======================================================================
# Connections
# ======================================================================

# Gate inputs take the island's two tie-low cells in halves, and the
# flip-flops the second, with D low. The tie-high cell is left for a
# change that needs a constant 1. The flip-flops hang on the clock port's
# net before the tree, so each joins an ungated branch of its clock.
foreach island $islands {
  set name [lindex $island 0]
  set ties {}
  foreach index {0 1} {
    set net [odb::dbNet_create $block spare_${name}_tielo_net_$index]
    [[$block findInst spare_${name}_tielo_$index] findITerm L] connect $net
    lappend ties $net
  }
  set clock_net [[$block findBTerm [expr {$name eq "ring" ? "ring_clk" : "clk"}]] getNet]
  set inputs {}
  foreach inst [$block getInsts] {
    if {![string match spare_${name}_* [$inst getName]]} {
      continue
    }
    set master [$inst getMaster]
    if {[$master getName] eq $flop} {
      [$inst findITerm CLK] connect $clock_net
      [$inst findITerm D] connect [lindex $ties 1]
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL" && [$mterm getIoType] eq "INPUT"} {
        lappend inputs [$inst findITerm [$mterm getName]]
      }
    }
  }
  set half  [expr {([llength $inputs] + 1) / 2}]
  set index 0
  foreach iterm $inputs {
    $iterm connect [lindex $ties [expr {$index < $half ? 0 : 1}]]
    incr index
  }
  foreach net $ties {
    $net setDoNotTouch 1
  }
}

# Gates and tie cells stay as placed through repair and recovery. The
# flip-flops don't, since the tree builder stops at a dont_touch sink.
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]] && [[$inst getMaster] getName] ne $flop} {
    $inst setDoNotTouch 1
  }
}
global_connect

puts "Spare cells: $placed in [llength $islands] islands of [llength $cells]"

# Partial blockages of the floorplan serve global placement alone, and
# the detailed placer refuses the fixed taps and spares under them
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0} {
    odb::dbBlockage_destroy $blockage
  }
}
