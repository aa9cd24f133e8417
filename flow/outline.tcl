# ----------------------------------------------------------------------
# outline.tcl    Fixed outline of the frozen RTL, and the derivation that
#                set it
# ----------------------------------------------------------------------

# The die and core are fixed figures of config.mk (DIE_AREA, CORE_AREA),
# set from the synthesized area of the frozen RTL, so that a late fix or
# an ECO cannot move the outline. This step only reports the utilization
# that the netlist gives in that outline, and the outline that the
# derivation of the specification (section 8.1) would give for it.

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

lassign $::env(DIE_AREA)  die_x0 die_y0 die_x1 die_y1
lassign $::env(CORE_AREA) core_x0 core_y0 core_x1 core_y1
set fixed_core [expr {($core_x1 - $core_x0) * ($core_y1 - $core_y0)}]

# The derivation: core area at the target utilization and the aspect,
# die height H from (aspect * H - 2 margin) (H - 2 margin) = core area,
# whole 0.270 um rows, and a die width of 0.032 + 0.192 n um, so that
# the M7 tracks (0.016 + 0.064 k) and every third of them mirror onto
# themselves about the die centre
set utilization [expr {$::env(CORE_UTILIZATION_TARGET) / 100.0}]
set aspect      $::env(DIE_ASPECT)
set margin      $::env(CORE_MARGIN_UM)
set core_area   [expr {$area / $utilization}]

set b      [expr {2.0 * $margin * ($aspect + 1.0)}]
set c      [expr {4.0 * $margin * $margin - $core_area}]
set height [expr {($b + sqrt($b * $b - 4.0 * $aspect * $c)) / (2.0 * $aspect)}]
set rows   [expr {round(($height - 2.0 * $margin) / 0.270)}]
set height [expr {2.0 * $margin + $rows * 0.270}]
set width  [expr {0.032 + round(($aspect * $height - 0.032) / 0.192) * 0.192}]

puts [format "Outline: fixed die %.3f x %.3f um, core %.1f um2; cells and macros %.1f um2, %.2f%% of the core" \
  [expr {$die_x1 - $die_x0}] [expr {$die_y1 - $die_y0}] $fixed_core $area [expr {100.0 * $area / $fixed_core}]]
puts [format "Outline: derivation at %d%% would give die %.3f x %.3f um, %d rows" \
  $::env(CORE_UTILIZATION_TARGET) $width $height $rows]
