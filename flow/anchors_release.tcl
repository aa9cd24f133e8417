# ----------------------------------------------------------------------
# anchors_release.tcl    Anchored registers free for legalization
# ----------------------------------------------------------------------

# The anchored registers stay where global placement found them, but
# detailed placement, sizing and repair may now move them
set released 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst getPlacementStatus] eq "FIRM" && ![$inst isBlock]} {
    $inst setPlacementStatus PLACED
    incr released
  }
}
puts "Anchors: $released registers released"
