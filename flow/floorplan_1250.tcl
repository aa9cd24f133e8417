# ----------------------------------------------------------------------
# floorplan_1250.tcl    Floorplan of the 1.25 GHz grade in 1.0's slot
# ----------------------------------------------------------------------

# The 1.125 GHz grade's floorplan: outline, macros, blockages, pins and
# the reset bypass cells kept as they are
source [file join [file dirname [info script]] floorplan.tcl]

# ======================================================================
# Pins of the slot
# ======================================================================

# The pin placer spreads each group by the netlist that it connects to,
# so the grade's own netlist moved 106 pins. Each signal pin is put
# back where the signed-off 1.0 database (SLOT_DEF) has it, on the same
# layer with the same box, and fixed there, so that the flow's second
# pin placement after global placement leaves it.
set slot_def $::env(SLOT_DEF)
set text     [read [open $slot_def]]
if {![regexp {UNITS DISTANCE MICRONS (\d+)} $text -> slot_dbu]} {
  utl::error FLW 920 "no units in $slot_def"
}
if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> pins_section]} {
  utl::error FLW 921 "no PINS section in $slot_def"
}
if {$slot_dbu != $dbu} {
  utl::error FLW 922 "$slot_def has $slot_dbu units a micron, the block $dbu"
}

set copied 0
foreach entry [regexp -all -inline {\n\s*- [^;]*;} $pins_section] {
  if {![regexp {^\s*- (\S+) \+ NET } $entry -> name] || [string match "*+ SPECIAL*" $entry]} {
    continue
  }
  if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)} $entry -> layer_name x0 y0 x1 y1] ||
      ![regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;} $entry -> x y orient]} {
    utl::error FLW 923 "pin $name of $slot_def not read"
  }
  if {$orient ne "N"} {
    utl::error FLW 924 "pin $name of $slot_def is $orient, not N"
  }
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 925 "pin $name of $slot_def is not a port of the block"
  }
  set layer [$tech findLayer $layer_name]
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
  utl::error FLW 926 "$copied pins copied from $slot_def, the block has $signal_ports signal ports"
}
puts "Floorplan: $copied pins placed as in $slot_def"
