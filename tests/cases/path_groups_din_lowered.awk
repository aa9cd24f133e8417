# ----------------------------------------------------------------------
# path_groups_din_lowered.awk    Port group lowered below the shift
# ----------------------------------------------------------------------

# Reads the clock arrival check's table first, then the path-group
# table, and puts the sign-off slack of one group (group, check and
# corner given with -v) 0.1 ps below that corner's shift, so that its
# slack in the row is -0.1 ps
FILENAME == ARGV[1] {
  name = substr($0, 15, 26)
  sub(/ +$/, "", name)
  if ($1 == corner && $2 == check && name == group) {
    shift = $(NF - 1)
    found = 1
  }
  next
}

$0 == "func, " check " at " corner {
  inside = 1
}

inside && $0 == "" && seen_rows {
  inside = 0
}

inside && /^-+$/ {
  seen_rows = 1
}

inside && seen_rows && index($0, group " ") == 1 && substr($0, 28, 6) ~ /^ *[0-9]+$/ {
  $0 = substr($0, 1, 34) sprintf("%9.1f", shift - 0.1) substr($0, 44)
  lowered = 1
}

{ print }

END {
  if (!found || !lowered) {
    print "path_groups_din_lowered.awk: no " check " row of " group " at " corner " found" > "/dev/stderr"
    exit 1
  }
}
