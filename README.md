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

## Release 1.1

Release 1.1 accepts a CONFIG write while RUN is 1 when its bits [3:0]
equal the size that CONFIG holds, so the accelerator's ring controller can
broadcast a job's CONFIG to all 24 instances before it raises RUN on the
idle ones without setting CONFIG_ERROR on those still running. Every other
write under RUN, and every value outside 1 to 8, is still rejected, and
INFO.VERSION reads 0x0101. The change was made as an ECO on the signed-off
1.0 database: the 1.0 RTL, testbench, constraints and flow scripts are
unchanged, the RTL and test changes stand as patches in `eco/broadcast/`,
and `flow/broadcast.tcl` adds 10 RVT cells and removes 4 in the ring node,
with no cell moved and only the nets whose pins changed routed again, save
two neighbours (`runs/011_broadcast_eco.rst`). Ports, pins, outline, LEF
abstract, clock tree, throughput and the other registers are those of
1.0.

## Targets and results

This is release 1.1 of the block, at commit 5186f40. Run 012
(`runs/012_release.rst`) built it from a clean clone of that commit with
`make signoff`, which rebuilt the 1.0 database to the DEF of run 010,
applied the ECO and gave SIGNOFF PASS for both configurations, with the
project's own checks passing on both databases. `signoff run --release`
on the ECO's configuration then passed with the lock compared, and `make
handoff` built the 1.1 views with their checks. The ECO's goal then let 47
nets be rerouted. Commit 9e47a74 holds it to the 45 nets that the change
touched, so the two others are now a pending miss and the ECO's
configuration gives SIGNOFF OPEN (section Status). Other later commits
change documents, records, and scripts and make rules whose outputs were
checked to be byte-identical (cell changes, ECO DEF, ECO picture). The table gives the figures of the 1.1 sign-off.
Throughput comes from the testbench's workload run in the same sign-off.
Figures that rest on the macros' typical-only timing and power models are
estimates.

| Target | Specification | Result (1.1) |
|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 889 ps, 27 ps uncertainty, 5% OCV | met, +9.6 ps (`func`, linear layer); lane loop stages +12.9 ps and more |
| Core clock, hold at SS and FF | 8 ps uncertainty | met, +11.9 ps (FF), +39.9 ps (SS) |
| Ring clock | 4.0 ns, asynchronous | met in `func` at every corner; ring node +51.0 ps setup (SS), +24.6 ps hold (FF) |
| Scan shift | 10 ns | met, setup +189.9 ps (SS), hold +11.9 ps (FF) |
| Port budgets | din 445 ps, dout 355 ps, ring 1.8 ns | met; port-register skew 8.4 ps (limit 44 ps) |
| Throughput | at most 2,460 lane cycles per compression | 2,420 (605 cycles at LANES = 4) |
| Size | about 50,000 cells | 49,963 cells in the patched synthesis, 58,452 placed (fill and taps aside) |
| Outline | fixed at 31,175 µm² at most, aspect 1.59 to 1.61 | die 223.328 x 139.590 µm (31,174 µm², 1.600), 51.2% final |
| Pins | din and ring west, dout east | met (floorplan and hand-off checks); LEF identical to 1.0's |
| Layers | signals M1 to M7, power M8 and M9, one M7 track in three reserved | met (routing, floorplan and hand-off checks) |
| ECO | no cell moved, cells as the change needs, only changed nets rerouted | 0 moved, 0 resized, 10 added, 4 removed; not met: 47 nets rerouted against 45 (41 changed, 4 removed, 2 neighbours), pending |
| Frozen against 1.0 | ports, pins, pin order, outline, clock tree | unchanged |
| Global routing | no overflow | not met in 1.0: 257 gcell edges one track over the adjusted capacity, each with free tracks (run 008); detailed route clean |
| Static IR drop | at most 3% per rail | VDD 1.15%, VSS 1.28% (estimate) |
| Vt mix, final netlist | SLVT at most 35%, RVT at least 30% | SLVT 0.9%, LVT 2.0%, RVT 97.1% |
| Leakage at TT, 25 C (cells) | recorded for each database | 33.1 µW closed, 12.1 µW recovered, 12.1 µW after the ECO; macros 773 µW (estimate) |
| Power, workload at TT | recorded | 62.5 mW, 35.0 mW of it in the macros (estimate) |
| DRC, LVS | clean | 0 markers beyond the stock classes; LVS pass |
| Scan | full scan, 16 chains | 15 chains of 779 or 780 flops on clk, 1 of 134 on ring_clk, each shifted through the routed netlist |
| Function | bench, coverage, mutants, gate-level simulation, equivalence | all pass; lines 99.8%, branches 99.8%, mutants 29 of 30 and 18 of 20, the changed line among them; 7 of 7 own mutants of the changed lines caught |
| Hand-off views | stand alone | the views' own timing matches the sign-off's worst slack within 1.5 ps; every port arc within its budget |

## Status

Release 1.0 (commit 377cb1c, run 010) is signed off, and `make signoff`
still rebuilds its database and gives SIGNOFF PASS for it. Release 1.1
meets every check of the specification's limits, but its ECO misses the
target of rerouting only the nets that the change touched, so its
configuration now gives SIGNOFF OPEN on one row of `signoff/pending`
(`corregidor_mhe-broadcast:goals:nets_rerouted`, 47 against 45). Runs
011b and 012 gave SIGNOFF PASS on the same layout while the goal still
allowed 47. RTL freeze stands at commit 0540ecd; the 1.1 change lives only
in `eco/broadcast/`.

Still open or not covered:

- Two nets that the change did not touch (`_030318_`, `net1624`) had a
  via moved or a patch added by the ECO's detailed route, at pins of cells
  that also carry a changed net, so the target of rerouting only the
  changed nets is missed by these two (pending, above). Placing the new
  cells with free sites beside them and fill above and below cut the
  extra nets from four to two, not to none.
- Global routing of the 1.0 layout ends with 257 gcell edges one track
  over the capacity that the platform's layer adjustment leaves, against
  a target of none (run 008).
- Three mutants survive the testbench in the sign-off's mutant check, in
  1.0 and 1.1 alike. Unit tests catch all three, but the block's ports do
  not show them in any run, which was not proved (`runs/021_mutant_survivors.rst`).
- That CONFIG never changes while RUN is 1 is checked at the ports in
  every testbench run and asserted on the register in the unit test, not
  proved.
- The macros have typical-only views, so their timing carries a 10% derate
  and their power is the specification's assumption; figures through them
  are estimates.
- The scan shift simulation runs without delays, so it shows the chains'
  connection and order, not shift timing (which sign-off's `shift` mode
  covers).
- The Liberty views carry no minimum period, since the internal paths are
  signed off in the block, and no top-level timing of several instances was
  run. The view writer does not fix the order of a pin's arcs: two builds
  of the 1.1 SS view listed the two setup arcs of `ring_rst_n` in either
  order, with the same values (run 012).

## Building and checking

The repository needs the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD, Yosys, Verilator, Python 3 with pytest, the Z3
SMT solver and ImageMagick (for the ECO's derivation and picture), and the
machine's `signoff` command, which is the project's sign-off. The team's
own synthesis, layout, simulation and equivalence tools are named only in
`tools/`, whose README gives their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI): model tests, unit tests (the ring node's also on the 1.1 patch), testbench, design rules and mutants at RTL, the 1.1 configuration's design and bench checks, four-state check, synthesis to global placement with its checks, equivalence of the placed netlist, early sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | one stage of the layout, each from the database of the stage before |
| `make eco`, `make recover` | the timing ECO stage on the routed database, then the leakage recovery: the 1.0 database |
| `make broadcast` | release 1.1: the patches of `eco/broadcast/` applied to a copy, its synthesis, the derived cell changes and the CONFIG broadcast ECO on the recovered 1.0 database |
| `make signoff` | every stage from a clean checkout to both databases, then for each release the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC and the Vt report of 1.1 into `build/handoff/1.1/`, with the views' checks and their timing against the sign-off |
| `make handoff RELEASE=1.0` | the same views of release 1.0 into `build/handoff/1.0/` |
| `make own-checks`, `clock-report`, `path-groups` | the project's own checks, clock tree figures and timing margins by path group of 1.1, or of 1.0 with `RELEASE=1.0` |
| `make broadcast-mutants`, `broadcast-picture` | the mutants of the lines that 1.1 changed, and the picture of the ECO's cells |

The 1.0 database is rebuilt by `make recover` (its DEF identical to run
010's), and `signoff run signoff/corregidor_mhe.toml` signs it off. The
ECO's configuration is `signoff/corregidor_mhe_broadcast.toml`. `build/`
holds every generated file. CI runs `.ci/run`, which installs the
packages it uses and then calls `make ci`.

## Documents

| File | Contents |
|---|---|
| `doc/plan.rst` | the specification: function, lanes, memories, clocks, resets, floorplan and budgets |
| `doc/interface.rst` | ports, ring registers and what is seen at them |
| `doc/design_review.rst` | the review of the plan and the test or run that covers each finding |
| `doc/integration.rst` | integration notes for the top level: views, pins, power, clocks, resets, budgets, ring and scan |
| `eco/broadcast/` | the RTL, testbench and unit-test changes of release 1.1, as patches |
| `runs/` | the table of runs and a record of each run that decided something |
| `model/` | the reference model, the round-constant generator and the vector writer |
