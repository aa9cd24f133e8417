# Corregidor-MHE

Corregidor-MHE is a Merkle-tree hash engine for the polynomial commitment of a
SNARK prover accelerator, hardened as one flat ASAP7 block (`corregidor_mhe`)
at 1.125 GHz, and in a second grade at 1.25 GHz in the same slot, whose
production base carries spare cells for changes made in metal. It takes
leaves as 128-bit digests on a valid/ready stream at
the west edge, builds subtrees of 2 to 256 leaves with an Anemoi-style
compression over the field p = 15·2^27 + 1, and sends each root out at the
east edge. Four Montgomery multiplier lanes run the open Flystel in 8-cycle
loops, an element-serial linear layer does the rest of each round, and six
SRAM macros hold the leaves, the tree levels and the column states in flight.
A register ring on its own 250 MHz clock starts, sizes and watches the block.

![Layout of corregidor_mhe](doc/layout.png)

## Releases

| Release | Grade | What it is | Sign-off configuration |
|---|---|---|---|
| 1.0 | 1.125 GHz | the block as first signed off (commit 377cb1c, run 010) | `signoff/corregidor_mhe.toml` |
| 1.1 | 1.125 GHz | the CONFIG broadcast ECO on 1.0's recovered database (commit 5186f40, runs 011 and 012) | `signoff/corregidor_mhe_broadcast.toml` |
| 1.2 | 1.25 GHz | release 1.1's function laid out again at 800 ps in the same slot (commit 00a663b, runs 013 to 015) | `signoff/corregidor_mhe_1250.toml` |
| 1.3 | 1.25 GHz | the grade's base with 1,036 spare cells (release 1.1's function, VERSION 0x0101), and on it the job-start change made in metal (VERSION 0x0102) (commit 41356cc, runs 016 to 018) | `signoff/corregidor_mhe_1250_spares.toml`, `signoff/corregidor_mhe_1250_jobstart.toml` |

Release 1.2 holds both grades: the 1.125 GHz grade is release 1.1 as it
was, and the 1.25 GHz grade is new. Release 1.3 replaces the 1.25 GHz
grade's database with the spare-cell base and the job-start ECO on it,
and leaves releases 1.0 to 1.2 as they were (their DEFs rebuild byte for
byte).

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
two neighbours (`runs/011_broadcast_eco.rst`).

The 1.25 GHz grade is release 1.1's RTL and testbench, synthesized with
`clk` at 800 ps and laid out in a build of its own (`make RELEASE=1.2`,
settings in `flow/config_1250.mk`). It keeps 1.0's outline, macro
placement, grid and M7 reservation, copies each pin from 1.0's recovered
layout, and holds the mean `clk` arrival within 10 ps of 1.0's, so either
grade drops into each of the accelerator's 24 slots (specification,
section 10; integration notes, section 11). Its flow times cells as the
sign-off does (`runs/013_grade_first_layout.rst`), and every path group
closed at 800 ps by synthesis, sizing and Vt, with 1.4% SLVT after the
leakage recovery and no RTL change (`runs/014_grade_closed.rst`).

![Layout of the 1.25 GHz grade](doc/layout_1250.png)

Release 1.3 lays the 1.25 GHz grade out again with 37 spare islands of 28
RVT cells (inverters, a buffer, NAND2, NOR2, AND2, OR2, AOI21, OAI21,
AOI22, OAI22, XOR2, XNOR2, tie cells and two non-scan flip-flops on the
ungated clock of the logic beside them), inserted after global placement
on a 7 x 5 grid and beside the ring node and the sequencer, so that no
cell is farther than 25 µm from a complete island (specification, section
11; `runs/016_spare_base.rst`). On that base the job-start change makes a
CONTROL write that raises RUN clear STATUS.RANGE_ERROR and PAD_ERROR
(Interface Specification, section 3.6), derived from the patched RTL's
synthesis as in release 1.1 and made in metal on 25 spares: no cell is
added, moved or resized, and only the 56 nets whose pins change are
routed, with every other wire held (`runs/017_jobstart_eco.rst`).

![Spare islands of the 1.3 base](runs/016_spare_islands.png)

## Targets and results

This is release 1.3 of the block, at commit 41356cc. Run 018
(`runs/018_release.rst`) built it from a clean clone: `make signoff
RELEASE=1.3 SIGNOFF_FLAGS=--release` rebuilt 1.0's layout for the slot,
the spare-cell base and the job-start ECO to the DEFs of runs 010, 016 and
017, gave SIGNOFF PASS with nothing open for both configurations, and the
project's own checks passed on both databases; `make handoff RELEASE=1.3`
then built the ECO's views with their checks, with a LEF identical to
1.0's. A second clean clone rebuilt releases 1.0, 1.1 and 1.2 to the DEFs
of runs 010, 011 and 014. The whole `make signoff` over all five
databases was not run for this release; releases 1.0 to 1.2 were signed
off on those same DEFs in run 015 (release 1.2, commit 00a663b). The
first table gives the figures of the ECO's sign-off (runs 017 and 018,
identical layout) with the base's where the ECO keeps them (run 016), the
second those of release 1.2's grade (runs 014 and 015) and the third
those of release 1.1 (run 012). Later commits change documents and
records, and tidy the code without changing what it builds: the ECO
route reads its layout through `flow/read_layout.tcl`, both ECO stages
share `flow/eco_common.tcl`, the mutant checks and the three syntheses
each run from one make recipe, and `scripts/spare_map.py` and
`flow/spares.tcl` lose unread names. The 1.1 and 1.3 DEFs and the 1.3
netlist were rebuilt identical after them, and the checks that they touch
passed. Figures that rest on the macros' typical-only timing and
power models are estimates. Throughput comes from the testbench's
workload run in the same sign-off.

### 1.25 GHz grade, release 1.3 (job-start ECO on the spare-cell base)

| Target | Specification | Result (1.3, runs 016 to 018, commit 41356cc) |
|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 800 ps, 27 ps uncertainty, 5% OCV | met, +10.3 ps (`func`, `dout_ready` load and pop); linear layer +11.6 ps |
| Core clock, hold at SS and FF | 8 ps uncertainty | met, +12.5 ps (FF, ring inputs), +39.7 ps (SS) |
| Ring clock | 4.0 ns, asynchronous | met in `func` at every corner; ring node's `ring_clk` paths unchanged by the ECO (ring in +2037.7 ps, ring out +1996.7 ps setup at SS; ring in hold +12.5 ps at FF) |
| Scan shift | 10 ns | met, setup +136.0 ps (SS), hold +12.5 ps (FF) |
| Port budgets | din 445 ps, dout 355 ps, ring 1.8 ns, absolute | met; `din` +57.8 ps, port-register skew 16.9 ps |
| Clock arrival | mean `clk` arrival at the port registers within 10 ps of 1.0's | 333.2 ps SS, 188.0 ps FF against 341.9 and 186.9 (project's clock report); sign-off mean over the flip-flops 341.3 ps SS, 190.0 ps FF |
| Slot | outline, pins, pin order, macros and grid of 1.0; LEF identical | met (the base frozen against 1.0, the ECO against the base) |
| Spare cells | RVT, 1 to 2% of the placed cells, no cell farther than 25 µm from a complete island | 1,036 in 37 islands, 1.72%, farthest cell 23.14 µm; ties, dont_touch, flip-flop clocks and scan as specified |
| Metal-only ECO | no cell added, removed, moved or resized; nets rerouted as the mapping gives | 0, 0, 0, 0; 56 nets rerouted, as the mapping gives; base layers, clock tree, ports, pins and outline unchanged |
| M7 reservation | no signal shape on a reserved track | 9,773 M7 signal shapes checked, none on or beside a reserved track |
| Throughput | at most 2,460 lane cycles per compression | 2,420 (605 cycles at LANES = 4) |
| Size | about 50,000 cells | 50,080 in the patched synthesis, 60,252 placed with the spares; 51.7% final |
| Global routing | no overflow | not met: 200 gcell edges one track over the adjusted capacity in the base, each with free tracks; detailed route clean |
| Static IR drop | at most 3% per rail, macros at 2.22 and 1.11 mW | 1.42% (estimate) |
| Vt mix, final netlist | SLVT at most 35%, RVT at least 30% | SLVT 1.4%, LVT 3.6%, RVT 95.0% (without the spares 1.4% and 94.9%) |
| Leakage at TT, 25 C (cells) | recorded for each database, spares apart | base 30.7 µW closed, 16.1 µW recovered, ECO 16.1 µW, of which spares 0.11 µW; macros 773 µW (estimate) |
| Power, workload at TT | recorded | 69.2 mW, 38.8 mW of it in the macros (estimate) |
| DRC, LVS | clean | 0 markers beyond the stock classes; LVS pass |
| Function | release 1.1's with the job start; bench, coverage, mutants, gate-level simulation, equivalence | all pass; lines 99.8%, branches 99.8%, mutants 29 of 30 and 18 of 20; 8 of 8 own mutants of the changed lines caught |
| Hand-off views | stand alone; LEF identical to 1.0's | every worst slack within 0.05 ps of the sign-off's; LEF identical to 1.0's (run 018) |

### 1.25 GHz grade, release 1.2

| Target | Specification | Result (1.2, 1.25 GHz) |
|---|---|---|
| Core clock, setup at SS (0.63 V, 100 C) | 800 ps, 27 ps uncertainty, 5% OCV | met, +13.1 ps (`func`, linear layer); every path group +13.1 ps or more |
| Core clock, hold at SS and FF | 8 ps uncertainty | met, +12.2 ps (FF, ring inputs), +38.1 ps (SS) |
| `dout_ready` load and pop | met at 800 ps, unregistered | +15.1 ps at SS, by implementation, no RTL change |
| Ring clock | 4.0 ns, asynchronous | met in `func` at every corner |
| Scan shift | 10 ns | met, setup +149.1 ps (SS), hold +12.2 ps (FF) |
| Port budgets | din 445 ps, dout 355 ps, ring 1.8 ns, absolute | met; `din` +40.3 ps, port-register skew 15.4 ps (limit 40 ps) |
| Clock arrival | mean `clk` arrival within 10 ps of 1.0's | sign-off mean 338.3 ps SS, 186.7 ps FF against 339.3 and 184.1; port registers +2.1 ps (SS), +5.0 ps (FF) from 1.0's |
| Slot | outline, pins, pin order, macros and grid of 1.0; LEF identical | met (frozen against 1.0, floorplan check); LEF identical to 1.0's |
| Throughput | at most 2,460 lane cycles per compression | 2,420 (605 cycles at LANES = 4) |
| Size | about 50,000 cells | 50,111 synthesized, 59,493 placed; 48.36% at the floorplan, 51.4% final |
| Global routing | no overflow | not met: 207 gcell edges one track over the adjusted capacity, each with free tracks; detailed route clean |
| Static IR drop | at most 3% per rail, macros at 2.22 and 1.11 mW | 1.42% (estimate) |
| Vt mix, final netlist | SLVT at most 35%, RVT at least 30% | SLVT 1.4%, LVT 3.8%, RVT 94.8% |
| Leakage at TT, 25 C (cells) | recorded for each database | 32.4 µW closed, 15.9 µW recovered; macros 773 µW (estimate) |
| Power, workload at TT | recorded | 69.4 mW, 38.8 mW of it in the macros (estimate) |
| DRC, LVS | clean | 0 markers beyond the stock classes; LVS pass |
| Function | release 1.1's; bench, coverage, mutants, gate-level simulation, equivalence | all pass; lines 99.8%, branches 99.8%, mutants 29 of 30 and 18 of 20 |
| Hand-off views | stand alone | every worst slack within 0.65 ps of the sign-off's; every port arc within its budget |

### 1.125 GHz grade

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

Release 1.3 is signed off: the spare-cell base (`corregidor_mhe_1250-spares`,
run 016) and the job-start ECO on it (`corregidor_mhe_1250-jobstart`, run
017, and again with `--release` from a clean clone in run 018) each gave
SIGNOFF PASS with every check of the grade's limits, the
ECO's frozen table holding it to a metal-only change of the base, and the
project's own checks passed on both. The team's equivalence tool proved
the ECO's netlist equal to release 1.3's RTL and the base's to release
1.1's. The job-start change lives only in `eco/job_start/`, applied after
`eco/broadcast/`.

The 1.25 GHz grade of release 1.2 (`corregidor_mhe_1250`) is signed off: runs 014 and
015 gave SIGNOFF PASS with every check of the grade's limits, and its
release run passed with nothing open. Release 1.0 (commit 377cb1c, run
010) is signed off, and `make signoff` still rebuilds its database and
gives SIGNOFF PASS for it. Release 1.1 meets every check of the
specification's limits, but its ECO misses the target of rerouting only
the nets that the change touched, so its configuration gives SIGNOFF OPEN
on one row of `signoff/pending`
(`corregidor_mhe-broadcast:goals:nets_rerouted`, 47 against 45). Runs
011b and 012 gave SIGNOFF PASS on the same layout while the goal still
allowed 47. RTL freeze stands at commit 0540ecd; the 1.1 change lives only
in `eco/broadcast/`, and the 1.25 GHz grade has no RTL change of its own.
The team's equivalence tool proved the grade's recovered netlist and the
1.1 ECO's netlist equal to release 1.1's RTL, beside the sign-off's own
equivalence check (`tools/README.rst`).

Still open or not covered:

- The spare mix is derived from the two control changes made so far. The
  job-start change used every AND2 and inverter of the ring node's island
  and of r1c0 and took four gates from the sequencer's island, 20 to 31 µm
  from the logic that they join. A larger change takes spares from
  farther islands.
- CI took 23 minutes 54 seconds from a clean clone on a machine loaded
  by two sign-offs (run 018), over the 20-minute aim; an unloaded run was
  not timed.
- The 1.3 bench runs `job_start` in place of the second `ring_reset` run
  (`+seed=2`), since the sign-off takes twelve runs at most, and the
  simulator's own runs of the change (mutants) use the bench's first seed.
- An error of a leaf transferred 3 to 7 `ring_clk` edges before a raise of
  RUN may be kept or cleared (Interface Specification, section 3.6), and a
  raise inside a subtree also clears that subtree's earlier errors, so the
  ring controller reads STATUS before it raises RUN.

- Global routing ends with gcell edges one track over the capacity that
  the platform's layer adjustment leaves, against a target of none: 257
  in the 1.125 GHz grade (run 008) and 207 in the 1.25 GHz grade (run
  014). Every such edge has free tracks, and detailed routing is clean.
- Two nets that the 1.1 change did not touch (`_030318_`, `net1624`) had a
  via moved or a patch added by the ECO's detailed route, at pins of cells
  that also carry a changed net, so the target of rerouting only the
  changed nets is missed by these two (pending, above). Placing the new
  cells with free sites beside them and fill above and below cut the
  extra nets from four to two, not to none.
- Three mutants survive the testbench in the sign-off's mutant check, in
  every release. Unit tests catch all three, but the block's ports do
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
- The 1.25 GHz grade's `ring_clk` tree arrives about 17 ps later than
  1.0's at SS (82.8 against 66.1 ps). No limit holds it, and the ring
  ports keep over 2 ns of setup slack, but a top that balances the ring to
  1.0's figure must take the grade's from its hand-off SDC.

## Building and checking

The repository needs the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD, Yosys, Verilator, Python 3 with pytest, the Z3
SMT solver and ImageMagick (for the ECO's derivation and picture), and the
machine's `signoff` command, which is the project's sign-off. The team's
own synthesis, layout, simulation and equivalence tools are named only in
`tools/`, whose README gives their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI): model tests, unit tests (the ring node's also on the 1.1 and 1.3 patches), testbench, design rules and mutants at RTL, the 1.1 and 1.3 ECOs' design and bench checks, the lock and design checks of the 1.25 GHz grade and its spare-cell base, four-state check, synthesis to global placement with its checks, equivalence of the placed netlist, early sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | one stage of the layout, each from the database of the stage before; with `RELEASE=1.2`, of the 1.25 GHz grade in `build/grade1250` |
| `make eco`, `make recover` | the timing ECO stage on the routed database, then the leakage recovery: the 1.0 database, or with `RELEASE=1.2` the grade's |
| `make broadcast` | release 1.1: the patches of `eco/broadcast/` applied to a copy, its synthesis, the derived cell changes and the CONFIG broadcast ECO on the recovered 1.0 database |
| `make signoff` | every stage from a clean checkout to the five databases (1.0, the 1.1 ECO, the 1.25 GHz grade, its spare-cell base and the job-start ECO), then for each the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC and the Vt report of 1.1 into `build/handoff/1.1/`, with the views' checks and their timing against the sign-off; `RELEASE=1.0` or `RELEASE=1.2` for the other releases |
| `make own-checks`, `clock-report`, `path-groups` | the project's own checks, clock tree figures and timing margins by path group of 1.1, or of the release that `RELEASE` names |
| `make clock-arrival RELEASE=1.2` | the grade's mean `clk` arrival against 1.0's (part of its own checks) |
| `make layout-image` | the README's picture of 1.1, or with `RELEASE=1.2` of the 1.25 GHz grade |
| `make broadcast-mutants`, `broadcast-picture` | the mutants of the lines that 1.1 changed, and the picture of the ECO's cells |
| `make recover RELEASE=1.3`, `make jobstart RELEASE=1.3` | release 1.3: the spare-cell base in `build/spares1250`, then the job-start change derived, mapped onto its spares, routed with every other wire held and spliced into the base's DEF |
| `make own-checks RELEASE=1.3` (`LAYOUT=8_recover` for the base) | the own checks of the ECO's database or the base's, with the spare-cell check, the route and derivation self-tests and the mutants of the changed lines |
| `make signoff RELEASE=1.3 [SIGNOFF_FLAGS=--release]` | release 1.3 alone: the slot DEF of 1.0, the base and the ECO, both configurations and their own checks |
| `make spare-picture`, `jobstart-picture` | the pictures of the islands and of the spares that the job start uses |
| `make checkout-dates` | dates each file by its last commit, so that a build folder kept from an earlier checkout is reused where its inputs did not change |

The 1.0 database is rebuilt by `make recover` (its DEF identical to run
010's), and `signoff run signoff/corregidor_mhe.toml` signs it off. The
ECO's configuration is `signoff/corregidor_mhe_broadcast.toml`, and `make
broadcast` rebuilds its DEF identical to run 011's. `make recover
RELEASE=1.2` builds the grade, which `signoff/corregidor_mhe_1250.toml`
signs off. The constraints take `clk`'s period from `CLK_PERIOD_PS`, which
the grade's flow and sign-off set to 800 ps. `make jobstart RELEASE=1.3`
builds the spare-cell base and the ECO on it, which
`signoff/corregidor_mhe_1250_spares.toml` and
`signoff/corregidor_mhe_1250_jobstart.toml` sign off. CI runs the lock and
design checks of the grade and of its base but not their bench, because
they have release 1.1's design description, RTL and testbench, whose bench
CI already runs, and it runs the job-start ECO's bench, whose function is
new.
`build/` holds every generated file. CI runs `.ci/run`, which installs the
packages it uses and then calls `make ci`.

## Documents

| File | Contents |
|---|---|
| `doc/plan.rst` | the specification: function, lanes, memories, clocks, resets, floorplan, budgets and the 1.25 GHz grade |
| `doc/interface.rst` | ports, ring registers and what is seen at them |
| `doc/design_review.rst` | the review of the plan and the test or run that covers each finding |
| `doc/integration.rst` | integration notes for the top level: views, pins, power, clocks, resets, budgets, ring, scan and the 1.25 GHz grade |
| `eco/broadcast/` | the RTL, testbench and unit-test changes of release 1.1, as patches |
| `eco/job_start/` | the RTL, testbench and unit-test changes of release 1.3, as patches applied after those of 1.1 |
| `runs/` | the table of runs and a record of each run that decided something |
| `model/` | the reference model, the round-constant generator and the vector writer |
