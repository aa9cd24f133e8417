# ----------------------------------------------------------------------
# floorplan_compact_pin_moved.awk    One west pin off its group
# ----------------------------------------------------------------------

# din_valid one M4 track (0.048 um) north of the place that the west
# group gives it
/^    - din_valid \+ NET din_valid / {
  pin = 1
}

pin && match($0, /\( -?[0-9]+ -?[0-9]+ \) N ;/) {
  split(substr($0, RSTART, RLENGTH), words, " ")
  $0 = substr($0, 1, RSTART - 1) "( " words[2] " " words[3] + 48 " ) N ;"
  pin = 0
}

{
  print
}
