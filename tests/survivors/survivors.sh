#!/bin/bash
# ----------------------------------------------------------------------
# survivors.sh    Release 1.4's mutant survivors against their tests
# ----------------------------------------------------------------------

set -u
cd "$(dirname "$0")/../.."

power=$(realpath "${SURVIVORS_POWER:?}")
reference=$(realpath "${SURVIVORS_REFERENCE:?}")
build=$(realpath -m "${SURVIVORS_BUILD:?}")
here=$PWD

# NAME:CHECK, for tests/cases/NAME.patch on a copy of release 1.4
survivors=${*:-power_survivor_1:dout power_survivor_4:proof power_survivor_9:sequencer power_survivor_99:linear \
  power_survivor_100:lockstep power_survivor_105:lane}

# ======================================================================
# Checks
# ======================================================================

# Each check runs in the mutated copy COPY and leaves its log in LOG
check () {
  local kind=$1 copy=$2 log=$3
  case $kind in
    dout)
      make --no-print-directory -C "$copy/tests/unit/io" test BENCHES=tb_dout BUILD="$copy/build/io" > "$log" 2>&1
      ;;
    sequencer)
      make --no-print-directory -C "$copy/tests/unit/sequencer" test BUILD_DIR="$copy/build/sequencer" THREADS=3 \
        > "$log" 2>&1
      ;;
    linear)
      make --no-print-directory -C "$copy/tests/unit/linear" test BUILD="$copy/build/linear" > "$log" 2>&1
      ;;
    lane)
      make --no-print-directory -C "$copy/tests/unit/lane" test INDEXES=1 BUILD="$copy/build/lane" > "$log" 2>&1
      ;;
    lockstep)
      LOCKSTEP_REFERENCE=$reference LOCKSTEP_CANDIDATE=$copy LOCKSTEP_BUILD=$copy/build/lockstep \
        tests/lockstep/linear_lockstep.sh > "$log" 2>&1
      ;;
    proof)
      tests/survivors/linear_proof.sh "$power" "$copy" "$copy/build/proof" > "$log" 2>&1
      ;;
    *)
      echo "no check $kind" > "$log"
      return 2
      ;;
  esac
}

# First line of a log that shows the failure
first_failure () {
  grep -m 1 -E '^(FAIL|ERROR)|failed$|%Error|%Fatal' "$1" || tail -n 1 "$1"
}

# A bench that did not build or start catches nothing
not_built () {
  grep -q -E 'Exiting due to|Command Failed|exited with|collect2|No such file|No rule to make' "$1"
}

# ======================================================================
# Survivors
# ======================================================================

# Every check must fail on its survivor but the proof, which must show
# that the change reaches no port and no register that the lockstep
# comparison holds

start=$(date +%s)
rm -rf "$build"
mkdir -p "$build"
failed=0
count=0

for entry in $survivors; do
  name=${entry%%:*}
  kind=${entry#*:}
  copy=$build/${name}_$kind
  log=$copy.log
  mkdir -p "$copy"
  cp -r "$power/rtl" "$power/sim" "$power/tb" "$copy"
  mkdir -p "$copy/tests"
  cp -r "$power/tests/unit" "$copy/tests"
  ln -s "$here/model" "$copy/model"
  ln -s "$here/tests/cases" "$copy/tests/cases"
  patch -p1 -s -d "$copy" < "tests/cases/$name.patch" || { echo "FAIL survivor $name: the patch does not apply"; exit 1; }

  begin=$(date +%s)
  check "$kind" "$copy" "$log"
  status=$?
  seconds=$(( $(date +%s) - begin ))
  count=$((count + 1))
  if [ $status -eq 2 ] && grep -q "^no check" "$log"; then
    echo "FAIL survivor $name: $(cat "$log")"
    failed=1
  elif [ "$kind" = proof ]; then
    if [ $status -eq 0 ] && grep -q "^PASS proof" "$log"; then
      echo "survivor $name: proven to change no port or compared register, $seconds s"
    else
      echo "FAIL survivor $name not proven: $(first_failure "$log")"
      failed=1
    fi
  elif [ $status -eq 0 ]; then
    echo "FAIL survivor $name survived the $kind check, see $log"
    failed=1
  elif not_built "$log"; then
    echo "FAIL survivor $name: the $kind check did not run, $(first_failure "$log")"
    failed=1
  else
    echo "survivor $name: caught by the $kind check, $seconds s: $(first_failure "$log")"
  fi
done

if [ $failed -eq 0 ]; then
  echo "survivors: $count of $count caught or proven, in $(( $(date +%s) - start )) s"
else
  echo "survivors: FAIL, in $(( $(date +%s) - start )) s"
fi
exit $failed
