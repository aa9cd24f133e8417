# ----------------------------------------------------------------------
# clock_spread_wide.awk    Clock report with the port spread widened
# ----------------------------------------------------------------------

# Puts the port-register spread of clk 0.1 ps above the limit (in ps,
# given with -v)
/^clk +[0-9.]+ +[0-9]+ +[0-9.]+ +[0-9.]+  / {
  $4 = sprintf("%.1f", limit + 0.1)
  widened = 1
}

{ print }

END {
  if (!widened) {
    print "clock_spread_wide.awk: no skew line of clk found" > "/dev/stderr"
    exit 1
  }
}
