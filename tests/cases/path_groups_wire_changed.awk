# ----------------------------------------------------------------------
# path_groups_wire_changed.awk    Worst path with one part changed
# ----------------------------------------------------------------------

# Adds 1 ps, twice the tolerance of the sum, to the wire delay of the
# linear layer's worst path
BEGIN { FS = OFS = "\t" }

$1 == "linear layer" {
  $12 = sprintf("%.3f", $12 + 1)
}

{ print }
