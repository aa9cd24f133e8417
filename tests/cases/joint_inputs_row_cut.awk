# ----------------------------------------------------------------------
# joint_inputs_row_cut.awk    Path report with one row cut short
# ----------------------------------------------------------------------

# Cuts the first pin row of the linear layer's path to 30 characters,
# as a report written only in part leaves it
/^Group: / { group = substr($0, 8) }

group == "linear layer" && !done && / [v^] .*\(/ {
  $0 = substr($0, 1, 30)
  done = 1
}

{ print }
