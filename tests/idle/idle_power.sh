#!/bin/bash
# ----------------------------------------------------------------------
# idle_power.sh    Idle power of both states, and its self-test
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

netlist=${IDLE_NETLIST:?}
spef=${IDLE_SPEF:?}
sources=${IDLE_BENCH_SRC:?}
simulate=${IDLE_SIM:?}
power=${IDLE_POWER:?}
export PLATFORM_DIR=${PLATFORM_DIR:?}

# A random start (IDLE_START=random:SEED) keeps its results apart from
# the four-state ones, in build/idle/NAME-randomSEED
initial_state=${IDLE_START:-}
if [ -n "$initial_state" ] && ! [[ $initial_state =~ ^random:[0-9]+$ ]]; then
  echo "idle power: FAIL, start $initial_state, expected random:SEED or none"
  exit 2
fi
build=build/idle/${IDLE_NAME:?}${initial_state:+-${initial_state/:/}}
mkdir -p "$build"

session () {
  IDLE_NETLIST=$netlist IDLE_SPEF=$spef IDLE_RUN=$1 IDLE_START=$initial_state $power scripts/idle_power.tcl > "$1/power.log" 2>&1
}

measure () {
  local state=$1
  local run=$build/$state
  local start=$(date +%s)
  $simulate "$netlist" "$sources" "$run" "$state" || return 1
  session "$run"
  local status=$?
  if [ $status -ne 0 ] || ! grep -q '^IDLE POWER PASS' "$run/power.log"; then
    grep '^IDLE POWER FAIL' "$run/power.log" || tail -n 5 "$run/power.log"
    echo "idle power $state: FAIL (exit $status), see $run/power.log"
    return 1
  fi
  cat "$run/summary.txt"
  within_limit "$state" "$run/summary.txt" || return 1
  echo "idle power $state: pass in $(( $(date +%s) - start )) s, $run/instances.tsv"
}

# Logic power against the limit that IDLE_LIMITS gives the state, as
# run1=MW run0=MW; a state without a limit is only measured
within_limit () {
  local state=$1 summary=$2 limit logic
  limit=$(tr ' ' '\n' <<< "${IDLE_LIMITS:-}" | sed -n "s/^$state=//p")
  [ -n "$limit" ] || return 0
  logic=$(awk '$1 == "logic" {print $5}' "$summary")
  if [ -z "$logic" ]; then
    echo "idle power $state: FAIL, no logic figure in $summary"
    return 1
  fi
  if awk -v logic="$logic" -v limit="$limit" 'BEGIN {exit !(logic <= limit)}'; then
    echo "idle power $state: logic $logic mW, limit $limit mW"
    return 0
  fi
  echo "idle power $state: FAIL, logic $logic mW over the limit of $limit mW"
  return 1
}

# A refusal passes when the run failed and its log holds the message
refused () {
  local what=$1 status=$2 log=$3 message=$4
  if [ "$status" -ne 0 ] && grep -q -- "$message" "$log" && ! grep -q '^IDLE POWER PASS' "$log"; then
    echo "refused: $what"
    grep -m 1 -- "$message" "$log"
    return 0
  fi
  echo "NOT refused: $what (exit $status), see $log"
  return 1
}

# ======================================================================
# Measurement
# ======================================================================

if [ "${1:-}" != "--self-test" ]; then
  failed=0
  for state in ${*:-run1 run0}; do
    measure "$state" || failed=1
  done
  exit $failed
fi

# ======================================================================
# Self-test
# ======================================================================

failed=0

# One leaf offered inside the window: the bench and the session both refuse it
run=$build/test_traffic
$simulate "$netlist" "$sources" "$run" run1 +idle_leaf=1000 > "$build/test_traffic.log" 2>&1
refused "a leaf inside the window, by the bench" $? "$run/sim.log" \
  "^BENCH FAIL idle .*traffic inside the idle window: din valid 1 taken 1" || failed=1
if [ -s "$run/window.vcd" ]; then
  session "$run"
  refused "a leaf inside the window, by the session" $? "$run/power.log" \
    "^IDLE POWER FAIL: traffic in the window: din_valid" || failed=1
else
  echo "NOT refused: no dump of the window with a leaf in it, see $build/test_traffic.log"
  failed=1
fi

# A start other than random:SEED, before any simulation
IDLE_START=random:first tests/idle/idle_power.sh run1 > "$build/test_start.log" 2>&1
refused "an unknown start, by the measurement" $? "$build/test_start.log" \
  "^idle power: FAIL, start random:first, expected random:SEED" || failed=1
IDLE_START=random:first $simulate "$netlist" "$sources" "$build/test_start" run1 > "$build/test_start_sim.log" 2>&1
refused "an unknown start, by the simulation" $? "$build/test_start_sim.log" \
  "start random:first, expected random:SEED" || failed=1

# The other cases edit a good run's dump
good=$build/run1
if [ ! -s "$good/window.vcd" ] || ! grep -q '^BENCH PASS' "$good/sim.log"; then
  $simulate "$netlist" "$sources" "$good" run1 || exit 1
fi
first=$(grep -m 1 '^#[0-9]' "$good/window.vcd" | cut -c 2-)

# One instance of the netlist missing from the dump
run=$build/test_instance_missing
mkdir -p "$run"
cp "$good/sim.log" "$good/unknown_nets.txt" "$run"/
awk -f tests/cases/idle_instance_renamed.awk "$good/window.vcd" > "$run/window.vcd"
session "$run"
refused "an instance missing from the dump" $? "$run/power.log" \
  "^IDLE POWER FAIL: [0-9]* pins have no activity from the dump" || failed=1

# Clocks stopped halfway through the window
run=$build/test_clock_stopped
mkdir -p "$run"
cp "$good/sim.log" "$good/unknown_nets.txt" "$run"/
awk -v stop=$((first + 800000)) -f tests/cases/idle_clock_stopped.awk "$good/window.vcd" > "$run/window.vcd"
session "$run"
refused "a dump whose clocks stop halfway" $? "$run/power.log" \
  "^IDLE POWER FAIL: clk annotated with 1000.00 periods" || failed=1

# A net on or behind a macro's read data that moves in the window. The
# dump now holds the net known, so it leaves the unknown list as well.
run=$build/test_held_moving
mkdir -p "$run"
cp "$good/sim.log" "$run"/
held=$(awk -f tests/idle/held_net.awk "$netlist" "$netlist")
grep -v -x -F -- "$held" "$good/unknown_nets.txt" > "$run/unknown_nets.txt"
awk -v net="$held" -v at=$((first + 800000)) '
  /^\$var/ && $5 == net { code = $4 }
  { print }
  /^#[0-9]+/ && code != "" && !done && substr($1, 2) + 0 >= at { print "1" code; done = 1 }
' "$good/window.vcd" > "$run/window.vcd"
session "$run"
refused "a net behind a macro output that moves ($held)" $? "$run/power.log" \
  "^IDLE POWER FAIL: [0-9]* nets on or behind macro outputs change in the window" || failed=1

# A figure over its limit, here the good run's own figure against half of it
[ -s "$good/summary.txt" ] || session "$good"
logic=$(awk '$1 == "logic" {print $5}' "$good/summary.txt")
IDLE_LIMITS="run1=$(awk -v logic="$logic" 'BEGIN {printf "%.4f", logic / 2}')" \
  within_limit run1 "$good/summary.txt" > "$build/test_limit.log"
refused "a logic figure over its limit" $? "$build/test_limit.log" \
  "^idle power run1: FAIL, logic .* over the limit" || failed=1

if [ $failed -eq 0 ]; then
  echo "idle power self-test: traffic, an unknown start, a missing instance, stopped clocks, a moving macro output and a figure over its limit are refused"
else
  echo "idle power self-test: FAIL"
fi
exit $failed
