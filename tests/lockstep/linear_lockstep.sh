#!/bin/bash
# ----------------------------------------------------------------------
# linear_lockstep.sh    Linear layer of two releases in its unit test
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

reference=${LOCKSTEP_REFERENCE:?}
candidate=${LOCKSTEP_CANDIDATE:?}
build=${LOCKSTEP_BUILD:?}
threads=${LOCKSTEP_THREADS:-4}
seeds=${LOCKSTEP_SEEDS:-1 2 3}
kat=${LOCKSTEP_KAT:-$PWD/tests/cases/compress_kat.txt}

MIN_SIGNALS=250
MIN_CYCLES=50000
RUN_LIMIT_S=600

source tests/lockstep/judge.sh

# The layer and the cells and macros that its unit test needs, packages first
linear_files () {
  local file
  for file in rtl/mhe_pkg.sv rtl/mhe_round_constants.sv sim/ICGx1_ASAP7_75t_R.sv sim/fakeregfile_64x64.sv \
              rtl/mhe_clock_gate.sv rtl/mhe_regfile_64x64.sv rtl/mhe_linear_reduce.sv rtl/mhe_linear_input.sv \
              rtl/mhe_linear_row.sv rtl/mhe_linear_mix.sv rtl/mhe_linear_from_mont.sv rtl/mhe_linear.sv; do
    echo "$1/$file"
  done
}

start=$(date +%s)
rm -rf "$build"
mkdir -p "$build/reference" "$build/candidate" "$build/ref_rtl" "$build/runs"

# ======================================================================
# Checker and bench
# ======================================================================

for side in reference candidate; do
  verilator --json-only -Wno-fatal -Wno-lint -Wno-style --Mdir "$build/$side" --top-module mhe_linear \
    $(linear_files "${!side}") > "$build/$side/tree.log" 2>&1 \
    || { tail -n 20 "$build/$side/tree.log"; echo "FAIL linear lockstep: no tree of the $side"; exit 1; }
done

# The unit test instantiates the candidate as u_linear. The checker is
# bound into the bench and places the reference beside it.
python3 tests/lockstep/lockstep_wrapper.py --minimum $MIN_SIGNALS --top mhe_linear --bind mhe_linear_tb.u_linear \
  --reference "$build/reference/Vmhe_linear.tree.json" --candidate "$build/candidate/Vmhe_linear.tree.json" \
  --output "$build/linear_lockstep.sv" --signals "$build/signals.txt" | tee "$build/signals_summary.txt"
[ "${PIPESTATUS[0]}" -eq 0 ] || exit 1
signals=$(awk '$1 == "compared" {print $2}' "$build/signals_summary.txt")

# Reference modules and packages renamed with ref_
rename=()
for name in $(sed -n 's/^\s*\(module\|package\)\s\+\([A-Za-z0-9_]\+\).*/\2/p' $(linear_files "$reference") | sort -u); do
  rename+=(-e "s/\\b$name\\b/ref_$name/g")
done
for file in $(linear_files "$reference"); do
  sed "${rename[@]}" "$file" > "$build/ref_rtl/$(basename "$file")"
done

# Both sides start from zero, as in the block's lockstep comparison
verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style --x-initial 0 --x-assign 0 \
  -j "$threads" --Mdir "$build/obj" -o bench --top-module mhe_linear_tb \
  $(linear_files "$candidate") "$candidate/rtl/mhe_ctx.sv" $(linear_files "$reference" | sed "s|.*/|$build/ref_rtl/|") \
  "$build/linear_lockstep.sv" "$candidate/tests/unit/linear/mhe_linear_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -n 20 "$build/build.log"; echo "FAIL linear lockstep: the bench did not build, see $build/build.log"; exit 1; }

# ======================================================================
# Runs
# ======================================================================

# A seed passes when the unit test passed and every common signal was
# compared in enough cycles without a mismatch
failed=0
for seed in $seeds; do
  log=$build/runs/seed$seed.log
  timeout $RUN_LIMIT_S "$build/obj/bench" +kat="$kat" +seed=$seed > "$log" 2>&1
  status=$?
  if judge_run "seed $seed" "$log" $status PASS; then
    printf "seed %-3s unit test PASS, %s signals, %7s cycles, 0 mismatches\n" "$seed" "$compared" "$cycles"
  else
    failed=1
  fi
done

if [ $failed -eq 0 ]; then
  echo "linear lockstep: PASS, $candidate equals $reference at every compared signal, in $(( $(date +%s) - start )) s"
else
  echo "linear lockstep: FAIL, in $(( $(date +%s) - start )) s"
fi
exit $failed
