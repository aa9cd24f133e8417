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
a slot of 223.328 x 139.590 µm, and releases 1.5 and 1.6 fit a hash row
laid out anew in 183.392 x 114.480 µm.

![Layout of release 1.6](doc/layout_compact_1333.png)

## 1 Release 1.6

Release 1.6 is the 1.333 GHz grade: release 1.4's function (VERSION 0x0102,
clock gates and spare plan) synthesized again at 750 ps and laid out in
release 1.5's compact slot, so that it drops into the same hash row. Its
LEF equals release 1.5's byte for byte. Nine trial layouts (run 031) set
the grade's own steps: scan chains that start and end beside their scan
pins, a port-leaf ECO that judges each corner apart, a denser M7 grid over
the register files and a half-density strip beside one SRAM pin edge in
global placement. `corregidor_mhe_compact_1333` gave SIGNOFF PASS with
`--record` from a clean clone of commit 3238f01 (run 033, DEF ef32c6f2).
A clean clone of commit ada3e25 rebuilt the same DEF and gave SIGNOFF PASS
with `--release`, with every own check passing, and after the hand-off
check's fix of commit 25fc82f, the release, its views passed (run 034).
Figures through the macros' typical-only models are estimates.

The targets of release 1.6 and their results are given in the following
table, with the run and commit of each figure. Every target is met except
the aim of no global-route edge over the adjusted capacity, which stays
open with the items of section 3.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup at SS, 750 ps, 5% OCV | met in `func` and `shift` | +8.5 ps (`func`, `din`), +138.2 ps (`shift`); release 1.5 at 800 ps: +12.6 | 033, 3238f01 |
| Hold at SS and FF | met | +13.5 ps (FF), +40.6 ps (SS) | 033, 3238f01 |
| Clock in the row | port registers within 10 ps of 1.5's 337.1 / 192.0 ps; spread at most 16.7 ps; row slacks positive | 333.4 / 188.8 ps at SS / FF; spread 7.9 / 7.2 ps; worst row slack +4.8 ps (`din` setup) | 033, 3238f01 |
| Throughput | at most 605 cycles per compression on four lanes | 605, 2.204 M compressions/s per instance (1.5: 2.066 M) | 033, 3238f01 |
| Function | release 1.4's RTL; bench, coverage, mutants, gate level, equivalence | pass; lines 99.8%, branches 99.5%, mutants 27 of 30 and 17 of 20 | 033, 3238f01 |
| Logic power, workload | at most 28.3 mW | 26.84 mW (1.5: 25.27) | 033, 3238f01 |
| Idle power | at most 4.12 / 3.92 mW (RUN at 1 / 0) | 1.923 / 1.437 mW four-state (1.5: 1.881 / 1.483) | 033, 3238f01 |
| Static IR drop | at most 1.4374% VDD, 1.3719% VSS (release 1.5's) | VDD 1.03%, VSS 0.98% | 033, 3238f01 |
| Vt mix, leakage at TT | SLVT at most 35%, RVT at least 30% | SLVT 1.6%, LVT 4.9%, RVT 93.4%; 17.3 µW (29.3 µW closed; 1.5: 15.5 / 31.7) | 033, 3238f01 |
| Routing | no edge over real capacity, tightest area at most 100%, detailed route clean | met; tightest 95%; 3,301 edges over the adjusted capacity (aim of none not met; 1.5: 3,151) | 033, 3238f01 |
| Area | outline held, utilization reported | 183.392 x 114.480 µm; starting utilization 72.72%; cell area 9,649 µm² (1.5: 9,573) | 033, 3238f01 |
| Spares | release 1.3's mix, 1 to 2%, within 25 µm of an island | 1,036 in 37 islands, 1.69%, farthest cell 17.26 µm | 033, 3238f01 |
| Slot | ports, pins, pin order, outline frozen against 1.5's DEF; LEF as 1.5's | frozen check passes (0 changes); reserved-track and supply-point checks pass; LEF identical (run 034) | 033, 3238f01 |
| DRC, LVS | clean | 0 markers beyond the stock classes; LVS pass | 033, 3238f01 |
| Hand-off views | LEF, SS and FF Liberty, netlist, SPEF, SDC, Vt report | `make handoff RELEASE=1.6` passes; LEF identical to 1.5's; worst slacks within 1.3 ps of the sign-off's | 034, 25fc82f |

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
| 1.6 | 1.333 GHz | release 1.4's function at 750 ps in the compact slot | 25fc82f |

Release 1.5 moved the supply points of the sign-off configurations into a
file per slot, so every released configuration was signed off again with
`--release` from a clean clone of commit 2096661, after every DEF was
rebuilt byte-identical to its release's (run 032). Each gave SIGNOFF PASS
except release 1.1, whose one pending row (47 nets rerouted against 45)
counts as a failure under `--release`. A clean clone of commit 3238f01,
whose layout inputs give release 1.6's DEF, rebuilt the seven DEFs of
releases 1.0 to 1.5 and release 1.6's byte-identical again. CI passed
from a clean clone of commit f685775 with an empty HOME in 7 minutes 45
seconds (run 034). After the release, commits 568db97 and cedce67 merge
repeated code in the port-leaf ECO and the scan stitch, and the DEFs of
releases 1.0, 1.5 and 1.6 rebuilt from them byte-identical (releases 1.2
to 1.4 take neither changed branch and were not rebuilt again). Other
later commits change documents and the Makefile's variables, not their
values.

## 3 Open items

The following items are open or not covered. Section 5 of the Releases
document gives each of them in full, and the misses of checks stand in
`signoff/pending` with their figures and causes (release 1.1's rerouted
nets and the global-route overflow).

- Global routing ends with gcell edges one track over the adjusted capacity (3,301 in release 1.6, 3,151 in release 1.5), each with free tracks.
- With the layout tool's delay for inputs that switch together, `func` setup at SS reads -59.9 ps on release 1.6 and -36.9 ps on release 1.5; the sign-off's timer counts no such delay.
- The whole `make signoff` was not run in one call; run 032 signed off releases 1.0 to 1.5 by their configurations and did not run their own checks again.
- Release 1.6's budget by path group (specification section 14.2) was written beside its first layout, which already met 750 ps, and not ahead of it.
- Release 1.6's trials were judged one layout at a time, and its port-register spread and tightest global-route area moved by up to 21 ps and 18 points between trials from small changes.
- Six mutants survive the bench of releases 1.4 to 1.6 in the sign-off's check, of which the project's own tests catch five and a proof covers the sixth.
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
1.0 to 1.6. The Commands document ([doc/commands.rst](doc/commands.rst))
describes every other target.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI, which `.ci/run` calls as `make -j 4 ci`) |
| `make signoff` | every release from a clean checkout to its databases, then the whole sign-off and the project's own checks of each, over some hours; with `RELEASE=R` one release, and `SIGNOFF_FLAGS=--release` for a release run |
| `make release-layout RELEASE=R` | the final layout of release R (DEF and GDS) from its sources |
| `make handoff RELEASE=R` | the hand-off views of release R in `build/handoff/R/`, with their checks |
| `make own-checks RELEASE=R` | the project's own checks of release R's database |
