# ----------------------------------------------------------------------
# floorplan_compact.tcl    Floorplan of release 1.5 in the compact slot
# ----------------------------------------------------------------------

# The 1.0 slot's floorplan drawn in the smaller outline: the SRAM row
# flush with the north edge, the context memories east of it, the same
# halos, channel and blockages, and the reset bypass cells kept as they
# are (floorplan.tcl, which takes the outline from the core)
source [file join [file dirname [info script]] floorplan.tcl]

# ======================================================================
# Pins of the compact slot
# ======================================================================

# Each signal pin keeps the layer, box, order and spacing that it has in
# the 1.0 slot (SLOT_DEF): 96 nm on M4 and 128 nm on M6 at the west
# edge, 336 to 384 nm on M4 at the east edge. The west pins move down as
# one group so that the highest stays below leaf0's halo, the east pins
# so that their group stays centred on the east edge, and the east pins
# to the new die edge. Each shift is a whole 192 nm, a multiple of the
# M4 and M6 pitches, so every pin stays on its track.
set slot_def $::env(SLOT_DEF)
set text     [read [open $slot_def]]
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> slot_dbu]} {
  utl::error FLW 930 "no units in $slot_def"
}
if {![regexp {\nDIEAREA \( 0 0 \) \( (\d+) (\d+) \) ;} $text -> slot_x1 slot_y1]} {
  utl::error FLW 931 "no die area in $slot_def"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_section]} {
  utl::error FLW 932 "no PINS section in $slot_def"
}
if {$slot_dbu != $dbu} {
  utl::error FLW 933 "$slot_def has $slot_dbu units a micron, the block $dbu"
}

# Pins of the slot: name, layer, box relative to the location, location
set slot_pins {}
foreach entry [regexp -all -inline {\n\s*- [^;]*;} $pins_section] {
  if {![regexp {^\s*- (\S+) \+ NET } $entry -> name] || [string match "*+ SPECIAL*" $entry]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer_name x0 y0 x1 y1] ||
      ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} $entry -> x y orient]} {
    utl::error FLW 934 "pin $name of $slot_def not read"
  }
  if {$orient ne "N"} {
    utl::error FLW 935 "pin $name of $slot_def is $orient, not N"
  }
  if {$x == 0 || $x + $x0 == 0} {
    set edge west
  } elseif {$x + $x1 == $slot_x1} {
    set edge east
  } else {
    utl::error FLW 936 "pin $name of $slot_def is on neither the west nor the east edge"
  }
  lappend slot_pins [list $name $layer_name $x0 $y0 $x1 $y1 $x $y $edge]
}

# Extent of each edge's pins in the slot
foreach edge {west east} {
  set low($edge)  {}
  set high($edge) {}
}
foreach pin $slot_pins {
  lassign $pin name layer_name x0 y0 x1 y1 x y edge
  set bottom [expr {$y + $y0}]
  set top    [expr {$y + $y1}]
  if {$low($edge) eq {} || $bottom < $low($edge)} { set low($edge) $bottom }
  if {$high($edge) eq {} || $top > $high($edge)} { set high($edge) $top }
}

set step        [expr {round(0.192 * $dbu)}]
set west_limit  [expr {round($west_top * $dbu)}]
set shift(west) [expr {int(floor(double($west_limit - $high(west)) / $step)) * $step}]
set centre      [expr {round($middle_y * $dbu)}]
set shift(east) [expr {round(double($centre - ($low(east) + $high(east)) / 2.0) / $step) * $step}]
set shift_x     [expr {[$die xMax] - $slot_x1}]

if {$low(west) + $shift(west) < [$core yMin]} {
  utl::error FLW 937 "the west pins do not fit between the core's south edge and leaf0's halo"
}

set copied 0
foreach pin $slot_pins {
  lassign $pin name layer_name x0 y0 x1 y1 x y edge
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 938 "pin $name of $slot_def is not a port of the block"
  }
  set layer [$tech findLayer $layer_name]
  set y [expr {$y + $shift($edge)}]
  if {$edge eq "east"} {
    set x [expr {$x + $shift_x}]
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer [expr {$x + $x0}] [expr {$y + $y0}] [expr {$x + $x1}] [expr {$y + $y1}]
  $bpin setPlacementStatus FIRM
  incr copied
}

set signal_ports 0
foreach bterm [$block getBTerms] {
  if {[[$bterm getNet] getSigType] ni {POWER GROUND}} {
    incr signal_ports
  }
}
if {$copied != $signal_ports} {
  utl::error FLW 939 "$copied pins copied from $slot_def, the block has $signal_ports signal ports"
}
puts [format "Floorplan: %d pins as in %s, west pins %.3f to %.3f um, east pins %.3f to %.3f um" \
  $copied $slot_def [expr {($low(west) + $shift(west)) / double($dbu)}] [expr {($high(west) + $shift(west)) / double($dbu)}] \
  [expr {($low(east) + $shift(east)) / double($dbu)}] [expr {($high(east) + $shift(east)) / double($dbu)}]]

# Release 1.6 keeps placement density down in a strip beside the pin
# edge of each SRAM, outside its halo, where the global route found its
# tightest area on every trial of the grade. The strips serve global
# placement alone and are taken out after it (flow/spares.tcl), since
# taps and spares stand fixed in them and the detailed placer refuses
# fixed cells under a blockage.
if {[env_var_or_empty SRAM_PIN_STRIP] ne ""} {
  lassign $::env(SRAM_PIN_STRIP) strip_width strip_density strip_macros
  set halo  [expr {round($::env(MACRO_ROWS_HALO_X) * $dbu)}]
  set width [expr {round($strip_width * $dbu)}]
  foreach inst [list $leaf0 $leaf1 $level0 $level1] {
    if {[lsearch -exact [split $strip_macros ,] [$inst getName]] < 0} {
      continue
    }
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MY"} {
      set x0 [expr {[$box xMax] + $halo}]
      set x1 [expr {$x0 + $width}]
    } else {
      set x1 [expr {[$box xMin] - $halo}]
      set x0 [expr {$x1 - $width}]
    }
    set strip [odb::dbBlockage_create $block $x0 [$box yMin] $x1 [$box yMax]]
    $strip setMaxDensity $strip_density
    puts [format "Floorplan: %s pin strip %.3f to %.3f um at %g%%" [$inst getName] \
      [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] $strip_density]
  }
}
