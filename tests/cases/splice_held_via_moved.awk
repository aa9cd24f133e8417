# ----------------------------------------------------------------------
# splice_held_via_moved.awk    One held net's via moved in the routed DEF
# ----------------------------------------------------------------------

# The first via of the first held signal net in SPECIALNETS moves one
# M2 track east, as if the router had pushed a neighbour aside
/^SPECIALNETS / {
  special = 1
}

/^END SPECIALNETS/ {
  special = 0
}

special && $1 == "-" {
  signal = $0 ~ /\+ USE SIGNAL/
}

special && signal && !moved && $1 == "NEW" && $4 == "(" && $7 == ")" && NF == 8 {
  $5 = $5 + 36
  $0 = "      " $0
  moved = 1
}

{ print }

END {
  if (!moved) {
    print "splice_held_via_moved.awk: no held via found" > "/dev/stderr"
    exit 1
  }
}
