# ----------------------------------------------------------------------
# held_net.awk    A net on or behind a macro's read data
# ----------------------------------------------------------------------

# Reads the netlist twice: the macros' read data nets first, then an
# inverter or buffer on one of them. Its output is printed, or else the
# first read data net.
FNR == 1 { statement = "" }

{ statement = statement " " $0 }

!/;[[:space:]]*$/ { next }

{
  text      = statement
  statement = ""
}

FNR == NR && text ~ /^ *(fakeram|fakeregfile)_/ {
  sub(/.*\.(rd_out|rdata_out)\(\{?/, "", text)
  sub(/\}?\).*/, "", text)
  count = split(text, nets, /[ ,]+/)
  for (i = 1; i <= count; i++) {
    if (nets[i] == "")
      continue
    if (first == "")
      first = nets[i]
    macro[nets[i]] = 1
  }
}

FNR != NR && text ~ /^ *(INV|BUF)x/ && match(text, /\.A\([^)]*\)/) {
  input = substr(text, RSTART + 3, RLENGTH - 4)
  if ((input in macro) && match(text, /\.Y\([^)]*\)/)) {
    found = substr(text, RSTART + 3, RLENGTH - 4)
    exit
  }
}

END {
  if (found != "")
    print found
  else if (first != "")
    print first
}
