# ----------------------------------------------------------------------
# idle_clock_stopped.awk    Idle dump whose clocks stop at time stop
# ----------------------------------------------------------------------

# Value changes after stop are dropped and the closing time stamp kept,
# so the dump still spans the whole window
/^#[0-9]+/ {
  time  = substr($1, 2) + 0
  final = $0
}
time > stop { next }
{ print }
END {
  if (time > stop)
    print final
}
