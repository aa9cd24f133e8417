# ----------------------------------------------------------------------
# outline.tcl    Die and core from the synthesized area
# ----------------------------------------------------------------------

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Cell and macro area, each flop counted at the size of its scan twin
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_R$} [$master getName] -> drive]} {
    set master [$db findMaster SDFHx${drive}_ASAP7_75t_R]
  }
  set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}

# Core area at the target utilization
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect      $::env(DIE_ASPECT)
set margin      $::env(CORE_MARGIN_UM)
set core_area   [expr {$area / $utilization}]

# Die height H from (aspect * H - 2 margin) (H - 2 margin) = core area
set b      [expr {2.0 * $margin * ($aspect + 1.0)}]
set c      [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]

# Whole rows in the core
set row_height 0.270
set rows       [expr {round(($height - 2.0 * $margin) / $row_height)}]
set height     [expr {2.0 * $margin + $rows * $row_height}]

# The die width is 0.032 + 0.192 n um, so that the M7 tracks (0.016 +
# 0.064 k) and every third of them mirror onto themselves about the
# die centre
set track_period 0.192
set track_offset 0.032
set periods [expr {round(($aspect * $height - $track_offset) / $track_period)}]
set width   [expr {$track_offset + $periods * $track_period}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $width $height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]

puts [format "Outline: cells and macros %.1f um2, core %.1f um2 at %d%%, die %.3f x %.3f um, %d rows" \
  $area $core_area $::env(CORE_UTILIZATION_TARGET) $width $height $rows]
