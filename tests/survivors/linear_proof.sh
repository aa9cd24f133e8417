#!/bin/bash
# ----------------------------------------------------------------------
# linear_proof.sh    Linear layer against a changed copy, by induction
# ----------------------------------------------------------------------

set -u
here=$(cd "$(dirname "$0")" && pwd)
gold=$(realpath "$1")
gate=$(realpath "$2")
build=$3
limit_s=${PROOF_LIMIT_S:-1200}

rm -rf "$build"
mkdir -p "$build"
start=$(date +%s)

# ======================================================================
# Miter
# ======================================================================

linear_files () {
  local file
  echo -n "$1/sim/ICGx1_ASAP7_75t_R.sv "
  for file in mhe_pkg mhe_round_constants mhe_clock_gate mhe_linear_reduce mhe_linear_input mhe_linear_row \
              mhe_linear_mix mhe_linear_from_mont mhe_linear; do
    echo -n "$1/rtl/$file.sv "
  done
}

# Every register becomes an output of its side
script=$build/exposed.ys
for side in gold gate; do
  cat >> "$script" <<EOF
read_slang --blackboxed-module ICGx1_ASAP7_75t_R --top mhe_linear $(linear_files "${!side}")
read_verilog -formal -overwrite $here/icg_formal.v
hierarchy -top mhe_linear
proc
memory -nomap
memory_map
flatten
opt_clean
rename mhe_linear $side
expose -dff $side
tee -q -o $build/$side.ports select -list $side/o:*
design -stash $side

EOF
done
cat >> "$script" <<EOF
design -copy-from gold -as gold gold
design -copy-from gate -as gate gate
write_rtlil $build/exposed.il
EOF

yosys -q -l "$build/exposed.log" -s "$script" > /dev/null 2>&1 \
  || { grep -m 5 '^ERROR' "$build/exposed.log"; echo "FAIL proof: the layers were not read, see $build/exposed.log"; exit 1; }

# Compared: every register that both sides hold, as in the lockstep
# comparison, but the enables held in the clock gate cells
for side in gold gate; do
  sed -n "s|^$side/||p" "$build/$side.ports" | sort > "$build/$side.names"
done
only=$(comm -3 "$build/gold.names" "$build/gate.names" | tr -d '\t' | paste -s -d ' ')
common=$(comm -12 "$build/gold.names" "$build/gate.names" | grep -vc 'u_icg\.enable_held$')
[ "$common" -ge 100 ] || { echo "FAIL proof: only $common registers and ports in common"; exit 1; }

script=$build/miter.ys
{
  echo "read_rtlil $build/exposed.il"
  echo "delete -port gold/w:*.u_icg.enable_held gate/w:*.u_icg.enable_held"
  for name in $only; do
    echo "delete -port gold/w:$name gate/w:$name"
  done
} > "$script"

# Model for the prover: one global clock, every register from zero, the
# equality of the two sides as its single bad state
cat >> "$script" <<EOF
miter -equiv -flatten -make_assert -ignore_gold_x gold gate miter
read_verilog -formal $here/linear_proof_top.v
hierarchy -top linear_proof_top
proc
flatten
setundef -undriven -anyseq
setundef -zero -init
techmap
opt -fast
setundef -zero
memory_nordff
clk2fflogic
opt_clean
formalff -setundef -clk2ff -ff2anyinit
chformal -live -fair -cover -remove
setundef -undriven -anyseq
setattr -unset keep
delete -output
opt -full
techmap
opt -fast
memory_map -formal
formalff -clk2ff -ff2anyinit
simplemap
dffunmap
aigmap
opt_clean
stat
write_aiger -I -B -zinit $build/miter.aig
EOF

yosys -q -l "$build/miter.log" -s "$script" > /dev/null 2>&1 \
  || { grep -m 5 '^ERROR' "$build/miter.log"; echo "FAIL proof: no miter, see $build/miter.log"; exit 1; }

# ======================================================================
# Proof
# ======================================================================

timeout "$limit_s" yosys-abc -c "read_aiger $build/miter.aig; print_stats; dprove -v" > "$build/prove.log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))
if [ $status -eq 124 ]; then
  echo "FAIL proof: undecided after $limit_s s"
  exit 1
fi
if grep -q "^Networks are equivalent" "$build/prove.log"; then
  echo "PASS proof: $(basename "$gate") equals $(basename "$gold") at $common outputs and registers," \
    "without ${only:-none}, which one side only holds, in $seconds s"
  exit 0
fi
if grep -q "was asserted in frame" "$build/prove.log"; then
  echo "FAIL proof: refuted, $(grep -m 1 'was asserted in frame' "$build/prove.log" | sed 's/.*\(Output\)/\1/')"
  exit 1
fi
echo "FAIL proof: undecided, $(tail -n 1 "$build/prove.log")"
exit 1
