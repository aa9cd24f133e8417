#!/bin/bash
# ----------------------------------------------------------------------
# idle_sim.sh    Idle window of the final netlist in Poppy
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

usage () {
  echo "usage: tools/idle_sim.sh NETLIST BENCH_SRC OUT_DIR run1|run0 [+PLUSARG ...]" >&2
  exit 2
}

[ $# -ge 4 ] || usage
netlist=$1
sources=$2
run=$3
state=$4
shift 4
case "$state" in
  run1|run0) ;;
  *) usage ;;
esac

fail () {
  echo "idle-sim: $*" >&2
  exit 1
}

# Four-state from X, or from a random two-state start of the netlist
# with IDLE_START=random:SEED
initial_state=()
if [ -n "${IDLE_START:-}" ]; then
  [[ $IDLE_START =~ ^random:[0-9]+$ ]] || fail "start $IDLE_START, expected random:SEED"
  initial_state=(--two-state="$IDLE_START" --two-state-module corregidor_mhe)
fi

[ -s "$netlist" ] || fail "no netlist $netlist"
[ -s "$sources/tb/corregidor_mhe_tb.sv" ] || fail "no testbench in $sources/tb (make jobstart-sources builds release 1.3's)"
timeout_s=${IDLE_SIM_TIMEOUT:-3600}
mkdir -p "$run/tb" build/idle
rm -f "$run/raw.vcd" "$run/window.vcd" "$run/sim.log"

# ======================================================================
# Testbench with the idle run
# ======================================================================

cp "$sources/tb/corregidor_mhe_tb.sv" "$run/tb/corregidor_mhe_tb.sv"
patch -s -p1 -d "$run" < tests/idle/idle_run.patch || fail "tests/idle/idle_run.patch does not apply to $sources/tb"

# ======================================================================
# Cell models
# ======================================================================

models=build/idle/cells
tools/cell_models.sh "$models" || fail "no cell models in $models"

# ======================================================================
# Simulation
# ======================================================================

files=$run/files.f
{
  echo "$models/cells_R.v"
  echo "$models/cells_L.v"
  echo "$models/cells_SL.v"
  ls "$sources"/sim/fakeram_*.sv "$sources"/sim/fakeregfile_*.sv
  echo "$netlist"
  echo "$sources/tb/mhe_ref_pkg.sv"
  echo "$run/tb/corregidor_mhe_tb.sv"
} > "$files"

log=$run/sim.log
start=$(date +%s.%N)
timeout "$timeout_s" poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 \
  --cache build/idle/cache -f "$files" --top corregidor_mhe_tb "${initial_state[@]}" \
  +test=idle +idle="$state" +period_ns=0.8 +idle_vcd="$run/raw.vcd" "$@" > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)
grep -E "^(IDLE|BENCH FAIL)" "$log"
[ $status -eq 124 ] && fail "simulation timed out after $timeout_s s, see $log"

# ======================================================================
# Window dump
# ======================================================================

# The dump runs on to the ring_clk edge after the window, so it is cut at
# the window's end, and a closing time stamp marks that end for the timer.
# The timer reads a scalar X as 0 but leaves a vector holding an X
# unannotated, and the macro models drive X on their read data between
# reads, so X in a vector is written as 0 too. Nets of the netlist that
# stay unknown through the window are listed.
start_ns=$(sed -n 's/^IDLE window start: .*, \([0-9.]*\) ns, .*/\1/p' "$log")
end_ns=$(sed -n 's/^IDLE window end: .*, \([0-9.]*\) ns$/\1/p' "$log")
if [ -n "$end_ns" ] && [ -s "$run/raw.vcd" ]; then
  end_ps=$(printf '%.0f' "$(echo "$end_ns * 1000" | bc)")
  awk -v end="$end_ps" -v unknown="$run/unknown_nets.txt" '
    /^\$scope/    { depth++ }
    /^\$upscope/  { depth-- }
    /^\$var/ && depth == 2 { net[$4] = $5 }
    /^#[0-9]+/    { time = substr($1, 2) + 0; if (time > end) exit; last = time }
    /^b/          { if ($1 ~ /[xXzZ]/) { gsub(/[xXzZ]/, "0", $1); held[$2] = 1 } else known[$2] = 1 }
    /^[01xXzZ][^ ]*$/ && !/^\$/ {
      code = substr($0, 2)
      if (substr($0, 1, 1) ~ /[01]/) known[code] = 1; else held[code] = 1
    }
    { print }
    END {
      if (last < end) print "#" end
      print "# nets of the netlist unknown through the window" > unknown
      for (code in net) if ((code in held) && !(code in known)) print net[code] > unknown
    }
  ' "$run/raw.vcd" > "$run/window.vcd" && rm -f "$run/raw.vcd"
  first=$(grep -m 1 '^#[0-9]' "$run/window.vcd" | cut -c 2-)
  printf "idle window dump: %s, %s to %s ps, %d nets unknown throughout\n" "$run/window.vcd" \
    "$first" "$end_ps" "$(grep -vc '^#' "$run/unknown_nets.txt")"
fi

last=$(grep -v '^\s*$' "$log" | tail -n 1)
if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "^BENCH FAIL" "$log" \
   && [ -n "$start_ns" ] && [ -s "$run/window.vcd" ]; then
  printf "idle sim %s: pass in %.1f s (%s)\n" "$state" "$seconds" "$netlist"
  exit 0
fi
printf "idle sim %s: FAIL in %.1f s (exit %d), see %s\n" "$state" "$seconds" "$status" "$log"
grep -m 5 -E "^(BENCH FAIL|ERROR|Error|error)" "$log"
exit 1
