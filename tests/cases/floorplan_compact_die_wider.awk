# ----------------------------------------------------------------------
# floorplan_compact_die_wider.awk    Die 1 um wider than the slot
# ----------------------------------------------------------------------

# The die's east edge 1 um (1000 DBU) further east
/^DIEAREA \( 0 0 \) \( [0-9]+ [0-9]+ \) ;$/ {
  $7 += 1000
}

{
  print
}
