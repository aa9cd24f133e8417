#!/bin/bash
# ----------------------------------------------------------------------
# scan_shift_sim.sh    Scan shift of the routed netlist in Poppy
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/.."

usage () {
  cat >&2 <<'EOF'
usage: tools/scan_shift_sim.sh [--bad-length CHAIN | --self-test]

  (none)              shift every chain of the final netlist, pass on SCAN PASS
  --bad-length CHAIN  the same with CHAIN's expected length one too long, which
                      must end in SCAN FAIL and a non-zero exit
  --self-test         run --bad-length 3 and pass only if it fails on chain 3
EOF
  exit 2
}

bad_chain=
case "${1:-}" in
  "")
    ;;
  --bad-length)
    [[ "${2:-}" =~ ^[0-9]+$ ]] || usage
    bad_chain=$2
    ;;
  --self-test)
    log=${SCAN_BUILD:-build/scan}/${LAYOUT:-9_broadcast}/bad_length_3/sim.log
    tools/scan_shift_sim.sh --bad-length 3
    status=$?
    if [ $status -ne 0 ] && grep -q "^SCAN FAIL" "$log" \
       && grep -q "chain 3: expected length" "$log" && ! grep -q "^SCAN PASS" "$log"; then
      echo "scan shift check refuses a wrong chain length"
      exit 0
    fi
    echo "scan shift self-test: the wrong chain length was not refused (exit $status)"
    exit 1
    ;;
  *)
    usage
    ;;
esac

# LAYOUT names the database (8_recover for release 1.0, 9_broadcast for
# 1.1). RESULTS_DIR and REPORTS_DIR name a build of another grade, and
# SCAN_BUILD a folder for its runs.
design=corregidor_mhe
layout=${LAYOUT:-9_broadcast}
results=${RESULTS_DIR:-build/flow/results/asap7/$design/base}
report=${REPORTS_DIR:-build/flow/reports/asap7/$design/base}/scan_chains.txt
build=${SCAN_BUILD:-build/scan}
run=$build/$layout${bad_chain:+/bad_length_$bad_chain}
run=${run%/}
timeout_s=${SCAN_SIM_TIMEOUT:-1800}
mkdir -p "$run"

fail () {
  echo "scan-sim: $*" >&2
  exit 1
}

# ======================================================================
# Netlist
# ======================================================================

# The netlist is written from the final database in every run, so that
# it is never one of another database
[ -s "$results/$layout.odb" ] || fail "no final database $results/$layout.odb"
netlist=$build/$layout/$design.v
rm -f "$netlist"
ODB_FILE=$results/$layout.odb VERILOG_FILE=$netlist \
  timeout "$timeout_s" laypnr -exit -no_init -no_splash -threads 4 \
  tools/write_placed_netlist.tcl > "$build/$layout/write_netlist.log" 2>&1 \
  || fail "netlist not written, see $build/$layout/write_netlist.log"
[ -s "$netlist" ] || fail "no netlist $netlist"

# ======================================================================
# Expected chains
# ======================================================================

[ -s "$report" ] || fail "no chain report $report"
clk_chains=$(sed -n 's/^export SCAN_CLK_CHAINS *= *\([0-9]\+\) *$/\1/p' flow/config.mk)
[ -n "$clk_chains" ] || fail "SCAN_CLK_CHAINS not found in flow/config.mk"

# Chains up to SCAN_CLK_CHAINS - 1 are in clk and the rest in ring_clk,
# in the order that the stitch writes them
python3 - "$report" "$clk_chains" "$bad_chain" > "$run/scan_chains.svh" <<'EOF' || fail "chain report not understood"
import re
import sys

report, clk_chains, bad_chain = sys.argv[1], int(sys.argv[2]), sys.argv[3]
lengths = []
for number, line in enumerate(open(report), 1):
    if not line.strip():
        continue
    match = re.match(r"chain\s+(\d+)\s+(\d+) flops\s+\S+ \.\. \S+\s*$", line)
    if not match or int(match.group(1)) != len(lengths):
        sys.exit(f"{report}:{number}: unexpected line: {line.rstrip()}")
    lengths.append(int(match.group(2)))

if len(lengths) != 16 or clk_chains >= len(lengths):
    sys.exit(f"{report}: {len(lengths)} chains, {clk_chains} of them in clk")
if bad_chain:
    lengths[int(bad_chain)] += 1

clocks = ["clk" if chain < clk_chains else "ring_clk" for chain in range(len(lengths))]
print(f"localparam int    CHAINS = {len(lengths)};")
print("localparam int    EXPECTED_LENGTH [CHAINS] = '{" + ", ".join(map(str, lengths)) + "};")
print("localparam string CHAIN_CLOCK     [CHAINS] = '{" + ", ".join(f'"{c}"' for c in clocks) + "};")
EOF

# ======================================================================
# Cell models
# ======================================================================

models=$build/cells
tools/cell_models.sh "$models" || fail "no cell models in $models"

# ======================================================================
# Simulation
# ======================================================================

files=$run/files.f
{
  echo "$models/cells_R.v"
  echo "$models/cells_L.v"
  echo "$models/cells_SL.v"
  ls sim/fakeram_*.sv sim/fakeregfile_*.sv
  echo "$netlist"
  echo tests/scan/scan_shift_tb.sv
} > "$files"

log=$run/sim.log
start=$(date +%s.%N)
timeout "$timeout_s" poppy sim -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 \
  --cache "$build/cache" +incdir+"$run" -f "$files" --top scan_shift_tb > "$log" 2>&1
status=$?
seconds=$(echo "$(date +%s.%N) - $start" | bc)

sed -n '/^chain  clock/,/^SCAN /p' "$log"
[ $status -eq 124 ] && fail "simulation timed out after $timeout_s s, see $log"
last=$(grep -v '^\s*$' "$log" | tail -n 1)
if [ $status -eq 0 ] && [ "$last" = "SCAN PASS" ] && ! grep -q "^SCAN FAIL" "$log"; then
  printf "scan shift: pass in %.1f s (%s)\n" "$seconds" "$netlist"
  exit 0
fi
printf "scan shift: FAIL in %.1f s (exit %d), see %s\n" "$seconds" "$status" "$log"
grep -m 5 -E "^(SCAN FAIL|ERROR|Error|error)" "$log"
exit 1
