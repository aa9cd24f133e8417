# ----------------------------------------------------------------------
# joint_inputs_group_dropped.awk    Path report without the linear layer
# ----------------------------------------------------------------------

/^Group: / { skip = ($0 == "Group: linear layer") }

!skip { print }
