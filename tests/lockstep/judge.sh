# ----------------------------------------------------------------------
# judge.sh    Verdict of one lockstep run from its log
# ----------------------------------------------------------------------

# judge_run LABEL LOG STATUS PASS_LINE, with signals, MIN_CYCLES and
# RUN_LIMIT_S set by the caller. A run passes when its bench printed
# PASS_LINE and exited 0, and the checker compared every common signal in
# enough cycles without a mismatch. Leaves compared and cycles set for
# the caller's pass line.
judge_run () {
  local label=$1 log=$2 status=$3 pass_line=$4
  local summary mismatches differing first verdict=0
  summary=$(awk '/^LOCKSTEP [0-9]+ signals, [0-9]+ cycles, [0-9]+ mismatches on [0-9]+ signals$/ {print $2, $4, $6, $9}' \
    "$log")
  read -r compared cycles mismatches differing <<< "${summary:-- - - -}"

  if [ "$status" -eq 124 ]; then
    echo "FAIL $label: timed out after $RUN_LIMIT_S s"
    verdict=1
  elif [ "$status" -ne 0 ] || ! grep -qx "$pass_line" "$log" || grep -q -e '^BENCH FAIL' -e '%Error' "$log"; then
    echo "FAIL $label: bench exit $status, $(grep -m 1 -e '^BENCH FAIL' -e '^ERROR' -e '%Error' -e '%Fatal' "$log" \
      || tail -n 1 "$log")"
    verdict=1
  fi
  if [ -z "$summary" ]; then
    echo "FAIL $label: no lockstep summary in $log"
    return 1
  fi
  if [ "$mismatches" -ne 0 ]; then
    first=$(grep -m 1 '^LOCKSTEP MISMATCH' "$log" | sed 's/^LOCKSTEP MISMATCH //')
    echo "FAIL $label: $mismatches mismatches on $differing signals, first at $first"
    verdict=1
  fi
  if [ "$compared" -ne "$signals" ]; then
    echo "FAIL $label: $compared signals compared, the checker holds $signals"
    verdict=1
  fi
  if [ "$cycles" -lt "$MIN_CYCLES" ]; then
    echo "FAIL $label: only $cycles cycles compared, fewer than $MIN_CYCLES"
    verdict=1
  fi
  return $verdict
}
