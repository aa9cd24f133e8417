# ----------------------------------------------------------------------
# floorplan_compact_east_shifted.awk    East pins half a step north
# ----------------------------------------------------------------------

# Every digest output and scan output pin 0.096 um north, half of the
# 0.192 um step that keeps both pin layers on their tracks
/^    - (dout_[a-z_]+(\[[0-9]+\])?|scan_out\[[0-9]+\]) \+ NET / {
  pin = 1
}

pin && match($0, /\( -?[0-9]+ -?[0-9]+ \) N ;/) {
  split(substr($0, RSTART, RLENGTH), words, " ")
  $0 = substr($0, 1, RSTART - 1) "( " words[2] " " words[3] + 96 " ) N ;"
  pin = 0
}

{
  print
}
