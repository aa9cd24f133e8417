# Corregidor-MHE

Corregidor-MHE is a Merkle-tree hash engine for the polynomial commitment of a
SNARK prover accelerator, hardened as one flat ASAP7 block (`corregidor_mhe`)
with six SRAM macros. It takes leaves as 128-bit digests on a valid/ready
stream at the west edge, builds subtrees of 2 to 256 leaves with an
Anemoi-style compression over the field p = 15·2^27 + 1, and sends each root
out at the east edge. Four Montgomery multiplier lanes run the open Flystel in
8-cycle loops, an element-serial linear layer does the rest of each round,
and the SRAMs hold the leaves, the tree levels and the column states in
flight. A register ring on its own 250 MHz clock starts, sizes and watches
the block. The accelerator carries 24 instances. Releases 1.0 to 1.4 share
a slot of 223.328 x 139.590 µm, and release 1.5 fits a hash row laid out
anew in 183.392 x 114.480 µm.

![Layout of release 1.5](doc/layout_compact.png)

## 1 Release 1.5

Release 1.5 is release 1.4's netlist and function (VERSION 0x0102, clock
gates and spare plan included) laid out afresh in the compact slot, 33% less
die than release 1.4 (0.244 mm² over 24 instances). Six outlines from
24,984 to 19,985 µm² were laid out (run 028), and the smallest that routed
within the real track capacity and closed, 20,995 µm², was taken.
`corregidor_mhe_compact` gave SIGNOFF PASS with `--record` on the layout of
commit 062aed5 (run 029), whose layout inputs no later commit changes.
A clean clone of commit 16bee17, the release, rebuilt the same DEF and gave
SIGNOFF PASS with `--release`, and its own checks and hand-off views passed
(run 030). Figures through the macros' typical-only models are
estimates. The runs are recorded in
[runs/028_compact_outline.rst](runs/028_compact_outline.rst) and
[runs/029_compact_closed.rst](runs/029_compact_closed.rst).

The targets of release 1.5 and their results are given in the following
table, with the run and commit of each figure. Run 030 gave every figure
of run 029 again from a clean clone of commit 16bee17. Every target is
met except the aim of no global-route edge over the adjusted capacity,
which stays open with the items of section 3.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Die | at most 26,000 µm², aspect 1.59 to 1.61 | 183.392 x 114.480 µm, 20,995 µm², 1.602 (release 1.4: 31,174 µm²) | 029, 062aed5 |
| Starting utilization | as the floorplan step measures it, set for 1.5 | 72.47%, held at 72 ± 1% by the floorplan check | 029, 062aed5 |
| Throughput | at most 605 cycles per compression on four lanes | 605 | 029, 062aed5 |
| Function | release 1.4's RTL; bench, coverage, mutants, gate level, equivalence | pass; lines 99.8%, branches 99.5%, mutants 27 of 30 and 17 of 20 | 029, 062aed5 |
| Setup at SS, 800 ps, 5% OCV | met in `func` and `shift` | +12.6 ps (`func`), +132.5 ps (`shift`) | 029, 062aed5 |
| Hold at SS and FF | met | +13.1 ps (FF), +39.5 ps (SS) | 029, 062aed5 |
| Clock arrival | mean `clk` at flip-flops and port registers no later than 1.4's; port spread at most 16.7 ps (SS) | 338.6 / 191.4 ps and 337.1 / 192.0 ps at SS / FF; spread 9.7 ps | 029, 062aed5 |
| Routing | no gcell edge over its real capacity; detailed route clean | met; 3,151 edges over the adjusted capacity (aim of none not met; 1.4: 327) | 029, 062aed5 |
| Logic power, workload | at most release 1.4's 25.43 mW | 25.27 mW | 029, 062aed5 |
| Idle power | at most 50% of release 1.3's (4.12 / 3.92 mW) | 1.881 mW (RUN at 1), 1.483 mW (RUN at 0); 1.4: 1.939 / 1.502 | 029, 062aed5 |
| Static IR drop | at most 3% per rail | VDD 1.44%, VSS 1.37% | 029, 062aed5 |
| Vt mix, leakage at TT | SLVT at most 35%, RVT at least 30% | SLVT 1.4%, LVT 4.1%, RVT 94.5%; 15.5 µW (31.7 µW closed) | 029, 062aed5 |
| Spares | release 1.3's mix, 1 to 2%, within 25 µm of an island | 1,036 in 37 islands, 1.72%, farthest cell 16.98 µm | 029, 062aed5 |
| Slot | pins and order as 1.0's, M8/M9 grid offsets, M7 reservation | ports and pin order frozen against 1.4; floorplan, reserved-track and supply-point checks pass | 029, 062aed5 |
| DRC, LVS | clean | 0 markers beyond the stock classes; LVS pass | 029, 062aed5 |
| Hand-off views | LEF, Liberty, netlist, SPEF, SDC, Vt report | `make handoff RELEASE=1.5` passes; worst slacks within 2.6 ps of the sign-off's | 030, 16bee17 |

## 2 Releases

The releases are listed in the following table. The Releases document
([doc/releases.rst](doc/releases.rst)) gives each one's targets, results,
pictures and sign-off configuration.

| Release | Grade | Function and database | Commit |
|---|---|---|---|
| 1.0 | 1.125 GHz | the block as first signed off, VERSION 0x0100 | 377cb1c |
| 1.1 | 1.125 GHz | CONFIG broadcast, an ECO on 1.0's database, 0x0101 | 5186f40 |
| 1.2 | 1.25 GHz | release 1.1's function laid out at 800 ps | 00a663b |
| 1.3 | 1.25 GHz | a base with 1,036 spare cells (0x0101) and the job start made in metal on it (0x0102) | 41356cc |
| 1.4 | 1.25 GHz | release 1.3's function (0x0102) with clock gates for power, a new base with the same spare plan | b4663a3 |
| 1.5 | 1.25 GHz | release 1.4's netlist in the compact slot of 20,995 µm² | 16bee17 |

At commit 3ac1a96 every release was built again from clean clones, with
every DEF byte-identical to its release's, and signed off with `--release`
(run 026). Each gave SIGNOFF PASS except release 1.1, whose one pending row
(47 nets rerouted against 45) counts as a failure under `--release`. At
commit 8f9feaa, with release 1.5's flow in place, a clean clone rebuilt the
DEFs of releases 1.0 to 1.4 byte-identical again. CI passed from a clean
clone of commit 01db6e3 with an empty HOME in 13 minutes 9 seconds on an
otherwise idle machine (run 030). Later commits change no layout input or
sign-off configuration: they add report scripts, their checks and
documents, and the project's own rows of `signoff/pending`.

## 3 Open items

The following items are open or not covered. Section 4 of the Releases
document gives each of them in full, and the misses of checks stand in
`signoff/pending` with their figures and causes (release 1.1's rerouted
nets, the global-route overflow and the joint-input breakdown).

- The whole `make signoff` was not run in one call, and run 026 did not write the hand-off views again.
- Global routing ends with gcell edges one track over the adjusted capacity (3,151 in release 1.5, 327 in release 1.4), each with free tracks.
- With the layout tool's delay for inputs that switch together, `func` setup at SS reads -36.9 ps on release 1.5 and -39.1 ps on release 1.4; the breakdown's consistency check fails on release 1.5 by 1.84 ps on one port path.
- Release 1.5's outline trials rank poorly by the global route's count, and outlines between 19,985 and 20,995 µm² were not tried.
- Six mutants survive the bench of releases 1.4 and 1.5 in the sign-off's check, of which the project's own tests catch five and a proof covers the sixth.
- Idle power counts the bench's random `din_data` as activity, and scan shift power is a vectorless estimate.
- The macros have typical-only views, so figures through them are estimates.
- Release 1.4's equality with release 1.3 is shown by lockstep simulation, not proved.
- Three mutants survive the testbench in every release before 1.4, and a CONFIG held while RUN is 1 is checked, not proved.
- The scan shift simulation runs without delays, and no top-level timing of several instances was run.

## 4 Tools

The repository needs the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD, Yosys with its ABC, Verilator, Python 3 with
pytest, rsync, the Z3 SMT solver and ImageMagick (for the ECO's derivation
and picture), and the machine's `signoff` command. That command is the
project's sign-off, and only its verdict SIGNOFF PASS counts as signed off.
The team's own synthesis, layout, simulation and equivalence tools are named
only in `tools/`, whose [README](tools/README.rst) gives their versions and
the step each one runs.

## 5 First commands

The commands below are those a user runs first, where R is a release from
1.0 to 1.5. The Commands document ([doc/commands.rst](doc/commands.rst))
describes every other target.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI, which `.ci/run` calls as `make -j 4 ci`) |
| `make signoff` | every release from a clean checkout to its databases, then the whole sign-off and the project's own checks of each, over some hours; with `RELEASE=R` one release, and `SIGNOFF_FLAGS=--release` for a release run |
| `make release-layout RELEASE=R` | the final layout of release R (DEF and GDS) from its sources |
| `make handoff RELEASE=R` | the hand-off views of release R in `build/handoff/R/`, with their checks |
| `make own-checks RELEASE=R` | the project's own checks of release R's database |
