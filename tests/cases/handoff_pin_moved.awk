# ----------------------------------------------------------------------
# handoff_pin_moved.awk    One west pin of the LEF a track off
# ----------------------------------------------------------------------

# din_valid one M4 track (0.048 um) north of its place in the layout,
# still on its edge and layer
/^  PIN din_valid$/ {
  pin = 1
}

pin && $1 == "RECT" {
  $0 = sprintf("        RECT  %s %.3f %s %.3f ;", $2, $3 + 0.048, $4, $5 + 0.048)
  pin = 0
}

{
  print
}
