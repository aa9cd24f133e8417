# ----------------------------------------------------------------------
# pdn.tcl    Power grid: M1 and M2 rails, M7 posts, M8 and M9 straps
# ----------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ======================================================================
# Core grid
# ======================================================================

define_pdn_grid -name core -voltage_domains CORE -pins M9 -starts_with POWER

add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins

# The rails rise to M8 only through narrow M7 straps on unreserved
# tracks (VDD on track 3j+1, VSS on 3j+2), so no via landing touches a
# reserved track. A pair every 1.344 um (7 track periods) takes 2 of 14
# free tracks. At the default activity (200 mW at TT) a pair every
# 5.376 um, with M8 and M9 at half the density below, dropped 9.7% of
# the supply at the worst cell, and this grid drops 2.2%.
add_pdn_stripe -grid core -layer M7 -width 0.032 -spacing 0.032 -pitch 1.344 -offset 0.136 -snap_to_grid

# The lowest M8 strap stays 2 um above the core edge. At 1 um it met the
# M7 straps where they end on the first rails, and their V7 cuts lacked
# the line-end enclosure (V7.M7.EN.1). The straps run on to the die
# edge, since a strap that ended at the via over an SRAM's M7 strap
# left an 11 nm step beside the via's enclosure (Min Step).
add_pdn_stripe -grid core -layer M8 -width 1.600 -spacing 1.000 -pitch 5.400 -offset 2.000 -extend_to_boundary
add_pdn_stripe -grid core -layer M9 -width 3.200 -spacing 1.000 -pitch 10.752 -offset 4.000

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M7}
# The M7 straps end where their last M8 strap ends, and the rule's V7
# arrays have no M7 enclosure along the strap. Ten rows of cuts in the
# middle of each crossing keep the line-end enclosure (V7.M7.EN.1).
add_pdn_connect -grid core -layers {M7 M8} -max_rows 10
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# ======================================================================
# Macro grids
# ======================================================================

# The SRAM supply pins are M4 bars across the macro. Each macro gets
# its own M7 straps, with the VDD strap of each pair put on the first
# track of phase 1 (3j+1) inside its outline, so that none lands on a
# reserved track, and a via stack at each crossing of a bar.
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]
set m7     [[ord::get_db_tech] findLayer M7]
set tracks [[$block findTrackGrid $m7] getGridX]
set strap_half [expr {[$m7 getWidth] / 2}]

foreach inst [$block getInsts] {
  if {![$inst isBlock]} {
    continue
  }
  set x0 [[$inst getBBox] xMin]
  set index 0
  foreach x $tracks {
    if {$index % 3 == 1 && $x - $strap_half >= $x0 + $dbu} {
      break
    }
    incr index
  }
  set offset [expr {double($x - $strap_half - $x0) / $dbu}]

  # A release may give a macro master a denser M7 pitch, in whole
  # periods of the reserved tracks
  set pitch 1.344
  set master [[$inst getMaster] getName]
  if {[dict exists [env_var_or_empty PDN_MACRO_PITCH] $master]} {
    set pitch [dict get $::env(PDN_MACRO_PITCH) $master]
  }
  set name [$inst getName]
  regsub -all {[\[\].$^*+?(){}|\\]} $name {\\&} pattern
  define_pdn_grid -name "memory $name" -macro -instances "^$pattern\$" \
    -voltage_domains CORE -halo {2.0 2.0 2.0 2.0}
  add_pdn_stripe -grid "memory $name" -layer M7 -width 0.032 -spacing 0.032 -pitch $pitch -offset $offset -snap_to_grid
  add_pdn_connect -grid "memory $name" -layers {M4 M7}
  add_pdn_connect -grid "memory $name" -layers {M7 M8} -max_rows 10
}
