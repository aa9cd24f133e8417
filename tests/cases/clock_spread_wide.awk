# ----------------------------------------------------------------------
# clock_spread_wide.awk    Clock report with the port spread widened
# ----------------------------------------------------------------------

# Puts the port-register spread of clk 0.1 ps above the limit (in ps,
# given with -v), in the report's own column format
/^clk +[0-9.]+ +[0-9]+ +[0-9.]+ +[0-9.]+  / {
  $0 = sprintf("%-10s %8.1f %6d %8.1f %8.1f  %s", $1, $2, $3, limit + 0.1, $5, $6)
  widened = 1
}

{ print }

END {
  if (!widened) {
    print "clock_spread_wide.awk: no skew line of clk found" > "/dev/stderr"
    exit 1
  }
}
