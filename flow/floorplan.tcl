# ----------------------------------------------------------------------
# floorplan.tcl    Macros, blockages and pins of the hash block
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

set core    [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]

set die     [$block getDieArea]
set die_x1  [expr {[$die xMax] / double($dbu)}]
set die_y1  [expr {[$die yMax] / double($dbu)}]

# The one instance of a macro cell whose name holds the given word
proc find_macro {cell word} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $cell && [string match "*$word*" [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    utl::error FLW 901 "$cell $word: [llength $found] instances found, one expected"
  }
  return [lindex $found 0]
}

# Names of the ports that match a pattern, in bit order
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  lsort -dictionary $names
}

# ======================================================================
# Macros
# ======================================================================

set leaf0      [find_macro fakeram_256x128   u_leaf0]
set leaf1      [find_macro fakeram_256x128   u_leaf1]
set level0     [find_macro fakeram_256x128   u_level0]
set level1     [find_macro fakeram_256x128   u_level1]
set ctx_input  [find_macro fakeregfile_64x64 u_ctx_input]
set ctx_result [find_macro fakeregfile_64x64 u_ctx_result]

set sram_width   [expr {[[$leaf0 getMaster] getWidth] / double($dbu)}]
set sram_height  [expr {[[$leaf0 getMaster] getHeight] / double($dbu)}]
set ctx_height   [expr {[[$ctx_input getMaster] getHeight] / double($dbu)}]
set channel      24.0
set back_gap     2.0
set ctx_column   120.0

# SRAM row flush with the north edge. Pins are on the west side of the
# cell, so the mirrored leaf0 and level0 face their partners across a
# channel, and leaf1 and level0 stand back to back. The row is lowered
# by a whole M4 pitch, since place_macro snaps the pins to the nearest
# M4 track: half a pitch left the row 18 nm past the core's top edge.
set m4_pitch   [expr {[[$tech findLayer M4] getPitch] / double($dbu)}]
set sram_y     [expr {$core_y1 - $sram_height - $m4_pitch}]
set leaf0_x    $core_x0
set leaf1_x    [expr {$leaf0_x + $sram_width + $channel}]
set level0_x   [expr {$leaf1_x + $sram_width + $back_gap}]
set level1_x   [expr {$level0_x + $sram_width + $channel}]

place_macro -macro_name [$leaf0  getName] -location [list $leaf0_x  $sram_y] -orientation MY
place_macro -macro_name [$leaf1  getName] -location [list $leaf1_x  $sram_y] -orientation R0
place_macro -macro_name [$level0 getName] -location [list $level0_x $sram_y] -orientation MY
place_macro -macro_name [$level1 getName] -location [list $level1_x $sram_y] -orientation R0

foreach sram [list $leaf0 $leaf1 $level0 $level1] {
  if {[[$sram getBBox] yMax] > [$core yMax]} {
    utl::error FLW 911 "[$sram getName] ends above the core after snapping"
  }
}

# Context memories stacked about the mid-height, pins east to the
# lanes, one halo apart
set ctx_x      [expr {$core_x0 + $ctx_column}]
set middle_y   [expr {($core_y0 + $core_y1) / 2.0}]
set ctx_gap    $::env(MACRO_ROWS_HALO_Y)

place_macro -macro_name [$ctx_input  getName] -location [list $ctx_x [expr {$middle_y + $ctx_gap / 2.0}]] -orientation MY
place_macro -macro_name [$ctx_result getName] -location [list $ctx_x [expr {$middle_y - $ctx_gap / 2.0 - $ctx_height}]] -orientation MY

foreach inst [list $leaf0 $leaf1 $level0 $level1 $ctx_input $ctx_result] {
  $inst setPlacementStatus FIRM
}

# Blocked gap between the backs of leaf1 and level0
set gap_x0 [expr {round(($leaf1_x + $sram_width) * $dbu)}]
set gap_x1 [expr {round($level0_x * $dbu)}]
odb::dbBlockage_create $block $gap_x0 [expr {round($sram_y * $dbu)}] $gap_x1 [$core yMax]

# ======================================================================
# Pins
# ======================================================================

# West: digest input, ring, clocks, resets and test pins, in the part
# of the edge below leaf0 and its halo
set west_top [expr {$sram_y - $::env(MACRO_ROWS_HALO_Y)}]

set digest_in [concat din_valid din_ready [port_names din_data*]]
set ring_in   [concat ring_in_valid  [port_names ring_in_data*]]
set ring_out  [concat ring_out_valid [port_names ring_out_data*]]
set control   [concat clk ring_clk rst_n ring_rst_n test_mode scan_en [port_names scan_in*]]
set west      [concat $ring_in $ring_out $control $digest_in]

set_io_pin_constraint -pin_names $digest_in -group -order
set_io_pin_constraint -pin_names $ring_in   -group -order
set_io_pin_constraint -pin_names $ring_out  -group -order
set_io_pin_constraint -pin_names $control   -group -order
set_io_pin_constraint -pin_names $west      -region [format "left:%.3f-%.3f" $core_y0 $west_top]

# East: digest output and scan outputs spread evenly over 50 um about
# the middle of the edge, south to north. Packed at the least pitch, the
# 128 digest bits took 12 um of the edge, and their wires crowded M4 and
# M6 in one band across the lanes.
set digest_out [concat dout_valid dout_ready [port_names dout_data*]]
set scan_out   [port_names scan_out*]
set east       [concat $digest_out $scan_out]
set east_half  25.0

set m4          [$tech findLayer M4]
set m4_tracks   [[$block findTrackGrid $m4] getGridY]
set east_y0     [expr {round(($middle_y - $east_half) * $dbu)}]
set east_y1     [expr {round(($middle_y + $east_half) * $dbu)}]
set east_tracks {}
foreach track $m4_tracks {
  if {$track >= $east_y0 && $track <= $east_y1} {
    lappend east_tracks $track
  }
}
set east_step [expr {double([llength $east_tracks] - 1) / ([llength $east] - 1)}]

set index 0
foreach pin $east {
  set y [lindex $east_tracks [expr {round($index * $east_step)}]]
  place_pin -pin_name $pin -layer M4 -location [list $die_x1 [expr {$y / double($dbu)}]] -force_to_die_boundary
  incr index
}

place_pins -hor_layers $::env(PIN_LAYERS_HORIZONTAL) -ver_layers $::env(PIN_LAYERS_VERTICAL) -exclude top:* -exclude bottom:*

# ======================================================================
# Reset bypass cells
# ======================================================================

# The RTL builds each reset synchronizer's test-mode bypass from kit
# cells, so that no consensus term lets the raw reset through with
# test_mode at 0. Repair must neither resize nor rebuild them.
set bypass {}
foreach inst [$block getInsts] {
  if {[string match *_rst*_sync.u_* [$inst getName]]} {
    lappend bypass [$inst getName]
  }
}
if {[llength $bypass] == 0} {
  utl::error FLW 910 "no reset bypass cells found"
}
set_dont_touch [get_cells $bypass]
puts "Floorplan: [llength $bypass] reset bypass cells kept as they are"

puts [format "Floorplan: die %.3f x %.3f um, core %.3f %.3f %.3f %.3f" \
  $die_x1 $die_y1 $core_x0 $core_y0 $core_x1 $core_y1]
