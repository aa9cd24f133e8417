# ----------------------------------------------------------------------
# spares_broken.tcl    One spare moved, one untied, one touchable
# ----------------------------------------------------------------------

# The database moves no LOCKED cell and reconnects no dont_touch cell
# or net, so each change lifts the status or flag and puts it back
set moved [$block findInst spare_r2c3_nand2x1_1]
lassign [$moved getLocation] x y
$moved setPlacementStatus PLACED
$moved setLocation [expr {$x + 40 * $dbu}] $y
$moved setPlacementStatus LOCKED

set untied [$block findInst spare_r1c4_nor2x1_0]
set other  [$block findNet spare_r3c1_tielo_net_0]
set own    [[$untied findITerm A] getNet]
foreach object [list $untied $other $own] {
  $object setDoNotTouch 0
}
[$untied findITerm A] connect $other
foreach object [list $untied $other $own] {
  $object setDoNotTouch 1
}

[$block findInst spare_seq_xor2x1_0] setDoNotTouch 0
