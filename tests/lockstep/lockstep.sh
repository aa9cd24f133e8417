#!/bin/bash
# ----------------------------------------------------------------------
# lockstep.sh    Two RTL releases in lockstep, and its self-test
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

reference=${LOCKSTEP_REFERENCE:?}
candidate=${LOCKSTEP_CANDIDATE:?}
design=${LOCKSTEP_DESIGN:?}
build=${LOCKSTEP_BUILD:?}
threads=${LOCKSTEP_THREADS:-4}

MIN_SIGNALS=3000
MIN_CYCLES=10000
PERIOD_NS=0.8
RUN_LIMIT_S=1800

source tests/lockstep/judge.sh

field () {
  python3 -c 'import json, sys; value = json.load(open(sys.argv[1]))["bench"][sys.argv[2]]
print("\n".join(value) if isinstance(value, list) else value)' "$design" "$1"
}

# Packages first, then the rest of the RTL and the cell and macro models
rtl_files () {
  echo "$1/rtl/mhe_pkg.sv"
  echo "$1/rtl/mhe_round_constants.sv"
  ls "$1"/rtl/*.sv | grep -v -e '/mhe_pkg\.sv$' -e '/mhe_round_constants\.sv$'
  ls "$1"/sim/*.sv
}

# Copy of a release with every module and package of it renamed
prefixed () {
  local sources=$1 prefix=$2 out=$3 name
  local rename=()
  rm -rf "$out"
  mkdir -p "$out"
  for name in $(sed -n 's/^\s*\(module\|package\)\s\+\([A-Za-z0-9_]\+\).*/\2/p' $(rtl_files "$sources") | sort -u); do
    rename+=(-e "s/\\b$name\\b/$prefix$name/g")
  done
  for file in $(rtl_files "$sources"); do
    sed "${rename[@]}" "$file" > "$out/$(basename "$file")"
    echo "$out/$(basename "$file")" >> "$out/files.f"
  done
}

tree () {
  verilator --json-only -Wno-fatal -Wno-lint -Wno-style --Mdir "$2" --top-module corregidor_mhe \
    $(rtl_files "$1") > "$2/tree.log" 2>&1 || { tail -n 20 "$2/tree.log"; return 1; }
}

# ======================================================================
# Wrapper and bench
# ======================================================================

# The bench of the design description around both releases, built in WORK
prepare () {
  local candidate=$1 work=$2
  local start=$(date +%s)
  rm -rf "$work"
  mkdir -p "$work/reference" "$work/candidate" "$work/runs"

  tree "$reference" "$work/reference" && tree "$candidate" "$work/candidate" || return 1
  python3 tests/lockstep/lockstep_wrapper.py --minimum $MIN_SIGNALS \
    --reference "$work/reference/Vcorregidor_mhe.tree.json" --candidate "$work/candidate/Vcorregidor_mhe.tree.json" \
    --output "$work/lockstep_top.sv" --signals "$work/signals.txt" | tee "$work/signals_summary.txt"
  [ "${PIPESTATUS[0]}" -eq 0 ] || return 1
  signals=$(awk '$1 == "compared" {print $2}' "$work/signals_summary.txt")

  prefixed "$reference" ref_ "$work/ref_rtl"
  prefixed "$candidate" new_ "$work/new_rtl"

  # The bench's own packages are the candidate's
  verilator --binary --timing --assert --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial 0 --x-assign 0 -j "$threads" --Mdir "$work/obj" -o bench --top-module "$(field top)" \
    "$candidate/rtl/mhe_pkg.sv" "$candidate/rtl/mhe_round_constants.sv" \
    -f "$work/ref_rtl/files.f" -f "$work/new_rtl/files.f" "$work/lockstep_top.sv" $(field files) \
    > "$work/build.log" 2>&1 \
    || { tail -n 20 "$work/build.log"; echo "FAIL lockstep: the bench did not build, see $work/build.log"; return 1; }
  echo "lockstep: wrapper and bench built in $(( $(date +%s) - start )) s"
}

# ======================================================================
# Runs
# ======================================================================

# +test=core_reset +seed=2 is run core_reset_seed2
run_name () {
  sed -e 's/^+test=//' -e 's/ +\([a-z_]*\)=/_\1/g' <<< "$1"
}

run_one () {
  local work=$1 arguments=$2
  local name=$(run_name "$arguments")
  local start=$(date +%s)
  timeout $RUN_LIMIT_S "$work/obj/bench" $arguments +period_ns=$PERIOD_NS > "$work/runs/$name.log" 2>&1
  echo "$? $(( $(date +%s) - start ))" > "$work/runs/$name.status"
}
export -f run_name run_one
export RUN_LIMIT_S PERIOD_NS

# A run's verdict from its status and log
judge () {
  local work=$1 name=$2
  local status seconds
  [ -s "$work/runs/$name.status" ] || { echo "FAIL run $name: it did not end"; return 1; }
  read -r status seconds < "$work/runs/$name.status"
  judge_run "run $name" "$work/runs/$name.log" "$status" 'BENCH PASS' || return 1
  printf "run %-24s BENCH PASS, %s signals, %9s cycles, 0 mismatches, %4s s\n" "$name" "$compared" "$cycles" "$seconds"
}

# Each run of RUNS (plusargs, one run a line) with clk at PERIOD_NS
run_all () {
  local work=$1 runs=$2
  local start=$(date +%s) failed=0 count=0 arguments name
  [ -n "$runs" ] || { echo "FAIL lockstep: no runs in $design"; return 1; }
  xargs -P "$threads" -d '\n' -I{} bash -c 'run_one "$1" "$2"' _ "$work" {} <<< "$runs"
  while read -r arguments; do
    name=$(run_name "$arguments")
    judge "$work" "$name" || failed=1
    count=$((count + 1))
  done <<< "$runs"
  echo "lockstep: $count runs at $PERIOD_NS ns in $(( $(date +%s) - start )) s"
  return $failed
}

# ======================================================================
# Check
# ======================================================================

if [ "${1:-}" != "--self-test" ]; then
  start=$(date +%s)
  prepare "$candidate" "$build" || exit 1
  run_all "$build" "$(field plusargs)"
  failed=$?
  if [ $failed -eq 0 ]; then
    echo "lockstep: PASS, $candidate equals $reference at every compared signal, in $(( $(date +%s) - start )) s"
  else
    echo "lockstep: FAIL, in $(( $(date +%s) - start )) s"
  fi
  exit $failed
fi

# ======================================================================
# Self-test
# ======================================================================

# The candidate with the Jive gate's settle window a cycle short, which
# the bench does not see, must fail with a mismatch that names a signal.
# A wrapper with fewer common signals than the minimum must be refused.
start=$(date +%s)
work=$build/test
short=$work/tail_short
failed=0

rm -rf "$work"
mkdir -p "$short"
cp -r "$candidate/rtl" "$candidate/sim" "$short"/
patch -p1 -s -d "$short" < tests/cases/power_lockstep_tail_short.patch || exit 1
prepare "$short" "$work/check" || exit 1
run_all "$work/check" "$(printf '%s\n' '+test=job_start' '+test=backpressure')" > "$work/result.txt"
status=$?
cat "$work/result.txt"
for run in job_start backpressure; do
  if [ $status -ne 0 ] && grep -q "^FAIL run $run: [0-9]* mismatches on [0-9]* signals, first at [0-9.]* ns \
\(rising\|falling\) clk [][A-Za-z0-9_.]*$" "$work/result.txt"; then
    echo "refused: a short settle window of the Jive gate, run $run"
  else
    echo "NOT refused: a short settle window of the Jive gate, run $run"
    failed=1
  fi
done

python3 tests/lockstep/lockstep_wrapper.py --minimum 100000 \
  --reference "$work/check/reference/Vcorregidor_mhe.tree.json" \
  --candidate "$work/check/candidate/Vcorregidor_mhe.tree.json" \
  --output "$work/few.sv" --signals "$work/few.txt" > "$work/few.log" 2>&1
if [ $? -ne 0 ] && grep -q "^FAIL lockstep wrapper: only [0-9]* common signals, fewer than 100000" "$work/few.log"; then
  echo "refused: fewer common signals than the minimum"
else
  echo "NOT refused: fewer common signals than the minimum, see $work/few.log"
  failed=1
fi

if [ $failed -eq 0 ]; then
  echo "lockstep self-test: PASS, a short Jive settle window and too few signals are refused," \
    "in $(( $(date +%s) - start )) s"
else
  echo "lockstep self-test: FAIL"
fi
exit $failed
