# Corregidor-MHE

Corregidor-MHE is a Merkle-tree hash engine for the polynomial commitment of a
SNARK prover accelerator, hardened as one flat ASAP7 block (`corregidor_mhe`)
at 1.125 GHz. It takes leaves as 128-bit digests on a valid/ready stream at
the west edge, builds subtrees of 2 to 256 leaves with an Anemoi-style
compression over the field p = 15·2^27 + 1, and sends each root out at the
east edge. Four Montgomery multiplier lanes run the open Flystel in 8-cycle
loops, an element-serial linear layer does the rest of each round, and six
SRAM macros hold the leaves, the tree levels and the column states in flight.
A register ring on its own 250 MHz clock starts, sizes and watches the block.

![Layout of corregidor_mhe](doc/layout.png)

## Targets and results

This is release 1.0 of the block, at commit 377cb1c. Run 010
(`runs/010_release.rst`) built it from a clean clone of commit e4b1b73,
whose RTL, constraints, layout and sign-off settings are those of 377cb1c,
with `make signoff` (SIGNOFF PASS, 28 checks, and the project's own checks
passing), then ran `make handoff` with its checks and `signoff run
--release` at 377cb1c. Later commits change documents and records, two
make dependencies and the script that tidies the Liberty views, which
writes the same files.
Run 010 rebuilt the layout of run 009 to the identical DEF, with the same
figures, so the table below gives those of runs 009 and 010
(`runs/009_closed_layout.rst`). Throughput comes from the testbench's
workload run in the same sign-off. Figures that rest on the macros'
typical-only timing and power models are estimates.

| Target | Specification | Result |
|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 889 ps, 27 ps uncertainty, 5% OCV | met, +9.6 ps (`func`, linear layer); lane loop stages +12.9 ps and more |
| Core clock, hold at SS and FF | 8 ps uncertainty | met, +11.9 ps (FF), +40.0 ps (SS) |
| Ring clock | 4.0 ns, asynchronous | met in `func` at every corner |
| Scan shift | 10 ns | met, setup +189.9 ps (SS), hold +11.9 ps (FF) |
| Port budgets | din 445 ps, dout 355 ps, ring 1.8 ns | met; port-register skew 8.4 ps (limit 44 ps) |
| Throughput | at most 2,460 lane cycles per compression | 2,420 (605 cycles at LANES = 4) |
| Size | about 50,000 cells | 49,537 logic cells synthesized, 58,446 placed (fill and taps aside) |
| Outline | fixed at 31,175 µm² at most, aspect 1.59 to 1.61 | die 223.328 x 139.590 µm (31,174 µm², 1.600), 48.07% at the floorplan, 51.2% final |
| Pins | din and ring west, dout east | met (floorplan and hand-off checks) |
| Layers | signals M1 to M7, power M8 and M9, one M7 track in three reserved | met (routing, floorplan and hand-off checks) |
| Global routing | no overflow | not met: 257 gcell edges one track over the adjusted capacity, each with free tracks (run 008); detailed route clean |
| Static IR drop | at most 3% per rail | VDD 1.15%, VSS 1.28% (estimate) |
| Vt mix, recovered netlist | SLVT at most 35%, RVT at least 30% | SLVT 0.9%, LVT 2.0%, RVT 97.1% |
| Leakage at TT, 25 C (cells) | recorded for both databases | 33.1 µW closed, 12.1 µW recovered; macros 773 µW (estimate) |
| Power, workload at TT | recorded | 62.5 mW, 35.0 mW of it in the macros (estimate) |
| DRC, LVS | clean | 0 markers beyond the stock classes; LVS pass |
| Scan | full scan, 16 chains | 15 chains of 779 or 780 flops on clk, 1 of 134 on ring_clk, each shifted through the routed netlist |
| Function | bench, coverage, mutants, gate-level simulation, equivalence | all pass; lines 99.8%, branches 99.8%, mutants 29 of 30 and 18 of 20 |
| Hand-off views | stand alone | the views' own timing matches the sign-off's worst slack within 0.02 ps; every port arc within its budget |

## Status

The block is signed off and released as 1.0. Run 010 gave SIGNOFF PASS
from a clean clone in both modes at SS, TT and FF, 28 checks, with the
figures recorded in `runs/signoff.csv` by run 009b, and its own checks all
passed (floorplan and scan targets, Vt mix and leakage, clock report,
margins by path group, scan shift through every chain, the four-state
check after reset, and the self-test of each). `signoff run --release` on
the same layout gave SIGNOFF PASS, 29 checks with the lock, with nothing
open. The outline is fixed at the figures of the frozen RTL, which the
specification's limits now hold. There is no `signoff/pending`. RTL freeze is declared at commit
0540ecd, the last change to `rtl/`; an RTL change after it needs a reason
from a report, a review or a failing test, written in its commit.

Still open or not covered:

- Global routing ends with 257 gcell edges one track over the capacity
  that the platform's layer adjustment leaves, against a target of none.
  Thirteen attempts are recorded in run 008; each remaining edge has free
  tracks and the detailed route has no violation.
- Three mutants survive the testbench in the sign-off's mutant check. Unit
  tests catch all three, but the block's ports do not show them in any run,
  which was not proved; a ROOT issued three or four cycles late (mutant 99)
  was not reached from the ports (`runs/021_mutant_survivors.rst`).
- The macros have typical-only views, so their timing carries a 10% derate
  and their power is the specification's assumption; figures through them
  are estimates.
- The scan shift simulation runs without delays, so it shows the chains'
  connection and order, not shift timing (which sign-off's `shift` mode
  covers).
- The Liberty views carry no minimum period, since the internal paths are
  signed off in the block, and no top-level timing of several instances was
  run.

## Building and checking

The repository needs the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD, Yosys, Verilator, Python 3 with pytest, and the
machine's `signoff` command, which is the project's sign-off. The team's own
synthesis, layout, simulation and equivalence tools are named only in
`tools/`, whose README gives their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI): model tests, unit tests, testbench, design rules and mutants at RTL, four-state check, synthesis to global placement with its checks, equivalence of the placed netlist, early sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | one stage of the layout, each from the database of the stage before |
| `make eco`, `make recover` | the ECO stage on the routed database, then the leakage recovery |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC and the Vt report into `build/handoff/`, with the views' checks and their timing against the sign-off |
| `make clock-report`, `path-groups` | clock tree figures by clock, mode and corner, and timing margins by path group, on the signed-off layout |

`build/` holds every generated file. CI runs `.ci/run`, which installs the
packages it uses and then calls `make ci`.

## Documents

| File | Contents |
|---|---|
| `doc/plan.rst` | the specification: function, lanes, memories, clocks, resets, floorplan and budgets |
| `doc/interface.rst` | ports, ring registers and what is seen at them |
| `doc/design_review.rst` | the review of the plan and the test or run that covers each finding |
| `doc/integration.rst` | integration notes for the top level: views, pins, power, clocks, resets, budgets, ring and scan |
| `runs/` | the table of runs and a record of each run that decided something |
| `model/` | the reference model, the round-constant generator and the vector writer |
