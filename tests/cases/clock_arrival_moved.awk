# ----------------------------------------------------------------------
# clock_arrival_moved.awk    Clock report with both means moved
# ----------------------------------------------------------------------

# Puts the mean clk arrival at the flip-flops and at the port registers
# 1 ps beyond the tolerance above their references (in ps, given with -v)
/^clk +flops / {
  $5 = sprintf("%.1f", flops + tolerance + 1)
}

/^Mean arrival at the port registers: / {
  sub(/: clk -?[0-9.]+/, sprintf(": clk %.1f", ports + tolerance + 1))
}

{ print }
