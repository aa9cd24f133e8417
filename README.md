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
clock gates and spare plan) with the input port's ready mended, synthesized
at 750 ps and laid out in release 1.5's compact slot, so that it drops into
the same hash row. Its LEF equals release 1.5's byte for byte. `din_ready`
counts only a transferred word against the input buffer and the leaves
that the loading fill can still take. Releases 1.0 to 1.5, and release 1.6
as first delivered at commit 25fc82f, counted a high `din_ready` as a
transfer, so with one leaf left before a fill closed it toggled every cycle
and a sender that offered only in its low cycles was never served
(Interface Specification, section 8). The unit test of the input port and
the bench's `closing_leaf` test offer the closing leaf on alternate cycles
in both phases. They pass on release 1.6 and fail on release 1.4's port
(`make ready-closing-test`).

The release was laid out again from the mended RTL (run 035). The ECO
reads only the extraction of the database that it repairs, and the leakage
recovery keeps the slew and load limits at every swap.
`corregidor_mhe_compact_1333` gave SIGNOFF PASS with `--record` from a clean
clone of commit b3839b8 (run 036, DEF 570ad116), with every own check
passing. A clean clone of commit 35c56e7, the release, which records that
run's figures, rebuilt the same DEF and gave SIGNOFF PASS with 30 checks
and `--release`, its record matched (run 037). Later commits change
documents and the text of a pending row, and two move repeated code into
shared pieces: commit f5b2512 the port-register search of the ECO, after
which the DEFs of releases 1.5 and 1.6 rebuilt byte-identical, and commit
331f6d3 the unit-test loop and the unmended copy of the closing-leaf
test, whose checks pass as before.
Figures through the macros' typical-only models are estimates.

The targets of release 1.6 and their results are given in the following
table, with the run and commit of each figure. Every target is met except
the aim of no global-route edge over the adjusted capacity, which stays
open with the items of section 3.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Setup at SS, 750 ps, 5% OCV | met in `func` and `shift` | +9.6 ps (`func`, `din_valid` to `din_ready`), +67.8 ps (`shift`) | 036, b3839b8 |
| Hold at SS and FF | met | +13.3 ps (FF), +43.7 ps (SS) | 036, b3839b8 |
| Clock in the row | port registers within 10 ps of 1.5's 337.1 / 192.0 ps; spread at most 16.7 ps; row slacks positive | 338.7 / 194.2 ps at SS / FF; spread 10.1 / 8.4 ps; worst row slack +8.0 ps (`din` setup) | 036, b3839b8 |
| Throughput | at most 605 cycles per compression on four lanes | 605, 2.204 M compressions/s per instance | 036, b3839b8 |
| Function | release 1.4's RTL with the mended port; bench, coverage, mutants, gate level, equivalence; closing leaf taken at its first offer | pass; lines 99.8%, branches 99.5%, mutants 27 of 30 and 17 of 20; `ready-units`, `ready-closing`, `ready-closing-test` pass | 036, b3839b8 |
| Logic power, workload | at most 28.3 mW | 27.26 mW (first 1.6 layout: 26.84) | 036, b3839b8 |
| Idle power | at most 4.12 / 3.92 mW (RUN at 1 / 0) | 1.985 / 1.527 mW four-state | 036, b3839b8 |
| Static IR drop | at most 1.4374% VDD, 1.3719% VSS (release 1.5's) | VDD 1.03%, VSS 0.98% | 036, b3839b8 |
| Vt mix, leakage at TT | SLVT at most 35%, RVT at least 30% | SLVT 2.2%, LVT 6.3%, RVT 91.5%; 21.0 µW (39.3 µW closed) | 036, b3839b8 |
| Routing | no edge over real capacity, tightest area at most 100%, detailed route clean | met; tightest 97% (99% in `make congestion-regions`); 5,186 edges over the adjusted capacity (aim of none not met; first 1.6 layout: 3,301) | 036, b3839b8 |
| Area | outline held, utilization reported | 183.392 x 114.480 µm; cell area 9,704 µm² | 036, b3839b8 |
| Spares | release 1.3's mix, 1 to 2%, within 25 µm of an island | 1,036 in 37 islands, 1.67%, farthest cell 17.09 µm | 036, b3839b8 |
| Slot | ports, pins, pin order, outline frozen against 1.5's DEF; LEF as 1.5's | frozen check passes (0 changes); reserved-track and supply-point checks pass; LEF identical | 036, b3839b8 |
| Hand-off views | LEF, SS and FF Liberty, netlist, SPEF, SDC, Vt report | `make handoff RELEASE=1.6` passes; LEF identical to 1.5's; worst slacks within 3.7 ps of the sign-off's | 037, b3839b8 |
| DRC, LVS | clean | 0 markers beyond the stock classes; LVS pass | 036, b3839b8 |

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
| 1.6 | 1.333 GHz | release 1.4's function with the mended input port at 750 ps in the compact slot | 35c56e7 |

Release 1.6 as first delivered (commit 25fc82f, run 034) has the input
port's fault and is replaced by the release above. The DEFs of releases
1.0, 1.4 and 1.5 rebuilt byte-identical on this machine after the ECO and
recovery changes (8acd3d03, 4ba63003, 902c1d7d), and every released
configuration before 1.6 was last signed off with `--release` in run 032
(release 1.1 on its one pending row). CI passed from clean clones with an
empty HOME on an otherwise idle machine in 16 minutes 51 seconds at commit
36674d5 and 13 minutes 34 seconds at commit 331f6d3 (run 037). It places, early-checks and proves release
1.6 and runs its bench and closing-leaf tests.

## 3 Open items

The following items are open or not covered. Section 5 of the Releases
document gives each of them in full, and the misses of checks stand in
`signoff/pending` with their figures and causes (release 1.1's rerouted
nets and the global-route overflow).

- Global routing ends with gcell edges one track over the adjusted capacity (5,186 in release 1.6, 3,151 in release 1.5), each with free tracks.
- Release 1.6's two equivalent forms of the mend were judged on one layout each. The first came out with a global placement 10% longer and its port registers 11.7 ps late at SS (run 035), so the next change of the grade's netlist can miss the row's clock rules again.
- The `din_valid` to `din_ready` path that the mend adds is release 1.6's worst setup path (+9.6 ps).
- `closing_leaf` is not among the sign-off bench's twelve runs, so the sign-off's mutant check does not run it, while `make ready-closing` does. It judges the phase of the offers by absolute clock parity, and no top-level case puts the closing leaf's write beside a hash read of its bank (the unit test holds words in the skid entries).
- The bounds added to the Interface Specification (root wait, `din_ready` bubbles, crossing margins) were derived from the RTL and checked in zero-delay simulations only, and the root bound was not driven to its limit.
- With the layout tool's delay for inputs that switch together, `func` setup at SS reads negative on releases 1.5 and 1.6 (-46.7 ps on 1.6, -36.9 ps on 1.5), which the sign-off's timer does not count.
- The whole `make signoff` was not run in one call; run 032 signed off releases 1.0 to 1.5 by their configurations and did not run their own checks again.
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
