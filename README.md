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
the block. The accelerator carries 24 instances. Release 1.7 takes the slot
of 223.328 x 139.590 µm, and release 1.6 the hash row laid out anew in
183.392 x 114.480 µm.

![Layout of release 1.6](doc/layout_compact_1333.png)

## 1 Delivered releases

Two releases are delivered, both with release 1.4's function (VERSION
0x0102, clock gates and spare plan) and an input port whose `din_ready`
counts only a transferred word. Release 1.7 is the 1.25 GHz grade in the
slot of 223.328 x 139.590 µm and also serves the rows of 1.125 GHz, with
the slot's pins, outline, absolute port delays and mean clock arrival, and
its LEF equals release 1.0's. Release 1.6 is the 1.333 GHz grade in the
compact row, and its LEF equals release 1.5's. The unit test of the input
port and the bench's `closing_leaf` test offer the closing leaf on
alternate cycles in both phases, and pass on both releases and fail on
release 1.4's port (`make ready-closing-test`).

Releases 1.0 to 1.5 are withdrawn. They count a high `din_ready` as a
transfer, so with one leaf left before a fill closes, `din_ready` toggles
every cycle and a sender that offers only in its low cycles is not served
(Interface Specification, section 8). Release 1.7 replaces releases 1.0
to 1.4, and release 1.6 replaces release 1.5. Their databases still
rebuild byte for byte, and the ECO scripts of releases 1.1 and 1.3, which
no delivered release needs, run only in their own `make release-layout`,
last at commit 5406fa1 (run 038).

Release 1.7 gave SIGNOFF PASS with `--record` from a clean clone of commit
745fe2c (run 039) with every own check passing, and a clean clone of
commit d89aead, the release, gave SIGNOFF PASS with `--release`, its
record matched (run 040). Release 1.6 gave SIGNOFF PASS with `--release`
at commit 35c56e7 (run 037). The targets and results are given in the
following table, with the run and commit of the figures in the heading.
Every target is met in both releases except the aim of no global-route
edge over the adjusted capacity, which stays open with the items of
section 3. Figures through the macros' typical-only models are
estimates.

| Target | Specification | 1.6: run 036, b3839b8 | 1.7: run 039, 745fe2c |
|---|---|---|---|
| Setup at SS, 5% OCV | met at 750 ps (1.6) or 800 ps (1.7) in `func` and `shift` | +9.6 ps (`din`), +67.8 ps (`shift`) | +11.7 ps (lane 3 product), +177.1 ps (`shift`) |
| Hold at SS and FF | met | +13.3 ps (FF), +43.7 ps (SS) | +13.5 ps (FF), +41.4 ps (SS) |
| Clock in the slot | 1.6: port registers within 10 ps of 1.5's 337.1 / 192.0 ps, spread at most 16.7 ps, row slacks positive; 1.7: flip-flops and port registers within 10 ps of 1.0's | 338.7 / 194.2 ps; spread 10.1 / 8.4 ps; worst row slack +8.0 ps | flip-flops 338.7 / 190.5 ps, port registers 336.8 / 192.0 ps (1.0's 339.3 / 184.1, 341.9 / 186.9) |
| Throughput | at most 605 cycles per compression on four lanes | 605 | 605 |
| Function | bench, coverage, mutants, gate level, equivalence; closing leaf taken at its first offer | pass; lines 99.8%, branches 99.5%, mutants 27 of 30 and 17 of 20 | the same |
| Logic power, workload | at most 28.3 mW (1.6), 27.36 mW (1.7) | 27.26 mW | 25.19 mW |
| Idle power | at most 4.12 / 3.92 mW (RUN at 1 / 0) | 1.985 / 1.527 mW | 1.890 / 1.470 mW |
| Static IR drop | at most 3% per rail; 1.6 at most 1.4374% VDD, 1.3719% VSS | VDD 1.03%, VSS 0.98% | VDD 1.28%, VSS 1.41% |
| Vt mix, leakage at TT | SLVT at most 35%, RVT at least 30% | SLVT 2.2%, RVT 91.5%; 21.0 µW | SLVT 1.3%, RVT 95.3%; 15.0 µW |
| Routing | no edge over real capacity, detailed route clean | met; 5,186 edges over the adjusted capacity | met; 230 edges over the adjusted capacity |
| Spares | release 1.3's mix, 1 to 2%, within 25 µm of an island | 1.67%, 17.09 µm | 1.68%, 22.51 µm |
| Slot and views | frozen against the slot's DEF; LEF as 1.5's (1.6) or 1.0's (1.7); `make handoff` | pass; LEF identical; slacks within 3.7 ps (run 037) | pass; LEF identical; slacks within 0.7 ps |
| DRC, LVS | clean | 0 markers beyond the stock classes; LVS pass | the same |

## 2 Releases

The releases are listed in the following table. The Releases document
([doc/releases.rst](doc/releases.rst)) gives each one's targets, results,
pictures and sign-off configuration.

| Release | Grade | Function and database | Status | Commit |
|---|---|---|---|---|
| 1.0 | 1.125 GHz | the block as first signed off, VERSION 0x0100 | withdrawn | 377cb1c |
| 1.1 | 1.125 GHz | CONFIG broadcast, an ECO on 1.0's database, 0x0101 | withdrawn | 5186f40 |
| 1.2 | 1.25 GHz | release 1.1's function laid out at 800 ps | withdrawn | 00a663b |
| 1.3 | 1.25 GHz | a spare-cell base (0x0101) and the job start in metal on it (0x0102) | withdrawn | 41356cc |
| 1.4 | 1.25 GHz | release 1.3's function (0x0102) with clock gates for power | withdrawn | b4663a3 |
| 1.5 | 1.25 GHz | release 1.4's netlist in the compact slot | withdrawn | 16bee17 |
| 1.6 | 1.333 GHz | release 1.4's function with the mended input port at 750 ps in the compact slot | delivered | 35c56e7 |
| 1.7 | 1.25 GHz | release 1.6's RTL laid out as release 1.4 in 1.0's slot | delivered | d89aead |

Release 1.6 as first delivered (commit 25fc82f) has the fault and is
withdrawn too. CI passed from a clean clone of commit 1ad16e0 with an empty HOME in 19 minutes 10 seconds beside a sign-off run (run 040). It places, early-checks and proves releases 1.0, 1.6 and 1.7 and runs the bench and closing-leaf tests of the mended RTL.

## 3 Open items

The following items are open or not covered. Section 4 of the Releases
document gives each of them in full, and the misses of checks stand in
`signoff/pending` with their figures and causes.

- Global routing ends with gcell edges one track over the adjusted capacity (5,186 in release 1.6, 230 in release 1.7), each with free tracks.
- Each slot's clock rules were met on one layout of each release, and a small netlist change moves the tree's leaves and the mean arrival by over 10 ps, so a later change can miss them again.
- The `din_valid` to `din_ready` path that the mend adds is release 1.6's worst setup path (+9.6 ps).
- `closing_leaf` is not among the sign-off bench's twelve runs, so the sign-off's mutant check does not run it. It judges the phase of the offers by clock parity, and no top-level case puts the closing leaf's write beside a hash read of its bank.
- The bounds added to the Interface Specification (root wait, `din_ready` bubbles, crossing margins) were checked in zero-delay simulations only, and the root bound was not driven to its limit.
- With the layout tool's delay for inputs that switch together, `func` setup at SS reads -46.7 ps on release 1.6, which the sign-off's timer does not count; release 1.7 was not measured.
- Release 1.7's drop leaves the top level less than release 1.0's share (Integration Notes, section 16.3).
- The whole `make signoff` of both delivered releases was not run in one call.
- Six mutants survive the bench in the sign-off's check, of which the project's own tests catch five and a proof covers the sixth.
- Idle power counts the bench's random `din_data` as activity, and scan shift power is a vectorless estimate.
- The clock-gated RTL's equality with release 1.3's is shown by lockstep simulation, not proved.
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
1.0 to 1.7. The Commands document ([doc/commands.rst](doc/commands.rst))
describes every other target.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI, which `.ci/run` calls as `make -j 4 ci`) |
| `make signoff` | the delivered releases from a clean checkout to their databases, then the whole sign-off and the project's own checks of each, over some hours; with `RELEASE=R` one release, and `SIGNOFF_FLAGS=--release` for a release run |
| `make release-layout RELEASE=R` | the final layout of release R (DEF and GDS) from its sources |
| `make handoff RELEASE=R` | the hand-off views of release R in `build/handoff/R/`, with their checks |
| `make own-checks RELEASE=R` | the project's own checks of release R's database |
