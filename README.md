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

The figures below come from run 007 (`runs/007_sram_row.rst`): `make
signoff` from a clean clone of commit e851cf9, whose RTL, constraints and
layout scripts are those of this README's commit (later commits change only
documents and the recorded figures). Throughput comes from the testbench's
workload run in the same sign-off. Figures that rest on the macros'
typical-only timing and power models are estimates.

| Target | Specification | Result |
|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 889 ps, 27 ps uncertainty, 5% OCV | met, +10.8 ps (`func`) |
| Core clock, hold at SS and FF | 8 ps uncertainty | met, +12.1 ps (FF), +34.7 ps (SS) |
| Ring clock | 4.0 ns, asynchronous | met in `func` at every corner |
| Scan shift | 10 ns | met, setup +199 ps (SS), hold +12.1 ps (FF) |
| Port budgets | din 445 ps, dout 355 ps, ring 1.8 ns | met; port-register skew 23 ps (limit 44 ps) |
| Throughput | at most 2,460 lane cycles per compression | 2,420 (605 cycles at LANES = 4) |
| Size | about 50,000 cells | 49,460 logic cells synthesized, 60,270 placed (fill and taps aside) |
| Outline | 1.6:1 at 48% starting utilization | die 223.33 x 139.59 µm (1.60:1), 48.07% at the floorplan, 51.5% final |
| Pins | din and ring west, dout east | met (floorplan check) |
| Layers | signals M1 to M7, power M8 and M9, one M7 track in three reserved | met (routing check, floorplan check) |
| Static IR drop | at most 3% per rail | VDD 1.15%, VSS 1.29% (macros at 2.0 and 1.0 mW) |
| Vt mix, recovered netlist | SLVT at most 35%, RVT at least 30% | SLVT 1.1%, LVT 1.8%, RVT 97.1% |
| Leakage at TT, 25 C (cells) | recorded for both databases | 25.0 µW closed, 12.9 µW recovered; macros 773 µW (estimate) |
| Power, workload at TT | recorded | 61.9 mW, 35.0 mW of it in the macros (estimate) |
| DRC, LVS | clean | 0 markers beyond the stock classes; LVS pass |
| Scan | full scan, 16 chains | 15 chains of 779 or 780 flops on clk, 1 of 134 on ring_clk, each shifted through the routed netlist |
| Function | bench, coverage, mutants, gate-level simulation, equivalence | all pass; lines 99.8%, branches 99.8%, mutants 29 of 30 and 18 of 20 |

## Status

The block is signed off. In run 007 `make signoff` from a clean clone
passed every sign-off check but `record`, whose reference figures came from
the layout before the SRAM row was lowered by 48 nm. After those figures
were recorded again, a whole sign-off of the same layout (identical recovered
DEF) gave SIGNOFF PASS in both modes at SS, TT and FF, 29 checks with
`record` passing. The project's own checks passed in run 007: floorplan and
scan targets, Vt mix and leakage, clock report, scan shift through every
chain (and its self-test), and the four-state check after reset. There is no
`signoff/pending`. CI passed from a clean clone with an empty HOME in
12 minutes.

RTL freeze is declared at commit 0540ecd, the last change to `rtl/`. At that
commit the synthesized netlist has 49,460 logic cells with LANES = 4 (the
choice is recorded in `runs/000_synthesis_lanes.rst`), the die is
223.33 x 139.59 µm (31,174 µm²) around a core of 221.13 x 137.43 µm
(30,390 µm²), and the utilization measured at the floorplan is 48.07%
(run 007). After the freeze an RTL change needs a reason from a report, a
review or a failing test, written in its commit.

Still open or not covered:

- Three mutants survive the testbench; no port sequence reaches them, by the
  reasoning in `runs/020_mutants.rst`, which was not proved.
- The macros have typical-only views, so their timing carries a 10% derate
  and their power is the specification's assumption; figures through them
  are estimates.
- The scan shift simulation runs without delays, so it shows the chains'
  connection and order, not shift timing (which sign-off's `shift` mode
  covers).

## Building and checking

The repository needs the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD, Yosys, Verilator, Python 3 with pytest, and the
machine's `signoff` command, which is the project's sign-off. The team's own
synthesis, layout, simulation and equivalence tools are named only in
`tools/`, whose README gives their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI): model tests, unit tests, testbench, design rules and mutants at RTL, four-state check, synthesis to global placement with its checks, equivalence of the placed netlist, early sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `route`, `final` | one stage of the layout, each from the database of the stage before |
| `make eco`, `make recover` | the ECO stage on the routed database, then the leakage recovery |
| `make signoff` | every stage from a clean checkout to GDS, then the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF and SDC into `build/handoff/` |

`build/` holds every generated file. CI runs `.ci/run`, which installs the
packages it uses and then calls `make ci`.

## Documents

| File | Contents |
|---|---|
| `doc/plan.rst` | the specification: function, lanes, memories, clocks, resets, floorplan and budgets |
| `doc/interface.rst` | ports, ring registers and what is seen at them |
| `doc/design_review.rst` | the review of the plan and the test or run that covers each finding |
| `runs/` | the table of runs and a record of each run that decided something |
| `model/` | the reference model, the round-constant generator and the vector writer |
