# ----------------------------------------------------------------------
# reserved_track_taken.awk    One M7 signal wire moved onto a reserved track
# ----------------------------------------------------------------------

# The first vertical M7 segment of the NETS section is shifted west to
# the nearest reserved track, every third from the first
$1 == "TRACKS" && $2 == "X" && $NF == ";" && $(NF - 1) == "M7" {
  first = $3
  pitch = $7
}

/^NETS / {
  nets = 1
}

nets && !moved && $1 == "NEW" && $2 == "M7" && $3 == "(" && $6 == ")" && $8 == "*" {
  x = $4
  $4 = first + int((x - first) / (3 * pitch)) * 3 * pitch
  $0 = "      " $0
  moved = 1
}

{ print }

END {
  if (!moved || !pitch) {
    print "reserved_track_taken.awk: no M7 segment or track found" > "/dev/stderr"
    exit 1
  }
}
