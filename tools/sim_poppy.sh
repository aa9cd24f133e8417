#!/bin/bash
# ----------------------------------------------------------------------
# sim_poppy.sh    Testbench runs in Poppy, four-state and random start
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

# SOURCES holds rtl/, sim/ and tb/: the repository for release 1.0, the
# patched copy for 1.1
mode=${1:-four-state}
sources=${SOURCES:-.}
# Copies share the last name src, so the folder takes the whole path
name=$(realpath -s --relative-to=. "$sources" | tr / _)
build=build/bench/poppy/${name/#./checkout}
mkdir -p "$build"

# Packages first, then the rest of the RTL, the macro models and the testbench
files=$build/files.f
{
  echo $sources/rtl/mhe_pkg.sv
  echo $sources/rtl/mhe_round_constants.sv
  ls $sources/rtl/*.sv | grep -v -e '/mhe_pkg\.sv$' -e '/mhe_round_constants\.sv$'
  ls $sources/sim/*.sv
  echo $sources/tb/mhe_ref_pkg.sv
  echo $sources/tb/corregidor_mhe_tb.sv
} > "$files"

simulate () {
  local name=$1
  shift
  local log=$build/$name.log
  local start=$(date +%s.%N)
  poppy sim --timescale 1ns/1ps --threads 3 --cache "$build/cache" \
    --top corregidor_mhe_tb -f "$files" "$@" +period_ns=0.889 > "$log" 2>&1
  local status=$?
  local seconds=$(echo "$(date +%s.%N) - $start" | bc)
  local last=$(grep -v '^\s*$' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL" "$log"; then
    printf "%-22s %6.1f s  pass\n" "$name" "$seconds"
    return 0
  fi
  printf "%-22s %6.1f s  FAIL (exit %d): %s\n" "$name" "$seconds" "$status" \
    "$(grep -m 1 -E '^(BENCH FAIL|ERROR)' "$log" || echo "$last")"
  return 1
}

failed=0
case "$mode" in
  four-state)
    simulate four_state +test=four_state || failed=1
    ;;
  random)
    seed=${2:?random needs a seed}
    shift 2
    runs=${*:-workload small sizes backpressure drain errors core_reset ring_reset reset_sweep status_poll}
    for run in $runs; do
      simulate "${run}_random$seed" "+test=$run" \
        "--two-state=random:$seed" --two-state-module corregidor_mhe || failed=1
    done
    ;;
  *)
    echo "usage: tools/sim_poppy.sh four-state | random SEED [RUN ...]" >&2
    exit 2
    ;;
esac
exit $failed
