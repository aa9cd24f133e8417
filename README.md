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
the block. The accelerator carries 24 instances, in a slot of 223.328 x
139.590 µm that every release keeps.

![Layout of release 1.4](doc/layout_power.png)

## Releases

| Release | Grade | Function and database | Sign-off configuration |
|---|---|---|---|
| 1.0 | 1.125 GHz | the block as first signed off, VERSION 0x0100 (commit 377cb1c) | `signoff/corregidor_mhe.toml` |
| 1.1 | 1.125 GHz | CONFIG broadcast, an ECO on 1.0's database, 0x0101 (commit 5186f40) | `signoff/corregidor_mhe_broadcast.toml` |
| 1.2 | 1.25 GHz | release 1.1's function laid out at 800 ps (commit 00a663b) | `signoff/corregidor_mhe_1250.toml` |
| 1.3 | 1.25 GHz | a base with 1,036 spare cells (0x0101) and the job start made in metal on it (0x0102) (commit 41356cc) | `signoff/corregidor_mhe_1250_spares.toml`, `signoff/corregidor_mhe_1250_jobstart.toml` |
| 1.4 | 1.25 GHz | release 1.3's function (0x0102) with clock gates for power, a new base with the same spare plan | `signoff/corregidor_mhe_1250_power.toml` |

Each release's tables and pictures are in `doc/releases.rst`. `make`
rebuilds every released database from its sources, and releases 1.0 to 1.3
are left as they were released.

## Release 1.4

Release 1.4 lays the 1.25 GHz grade out again from release 1.3's RTL with
the patches of `eco/power/` (`make RELEASE=1.4`, `build/power1250`). The
sequencer, the linear layer, the digest output and the stage behind the
digest input register each get a coarse clock gate near the root, and 20
fine gates below them and in the lanes stop the registers that hold in most
cycles, each on its registers' own load condition (specification, section
12). Release 1.3's breakdown (run 019) showed that the lanes work in every
cycle, so the saving comes from the flip-flops that held while clocked and
from the clock tree above them. The results below are those of run 022
(`runs/022_power_base.rst`) on the layout of commit 09071f9; figures
through the macros' typical-only models are estimates, and glitch power is
not counted by the sign-off.

| Target | Specification | Result (1.4, run 022) |
|---|---|---|
| Logic power at the workload, TT | at most 90% of release 1.3's 30.40 mW (27.36 mW) | 25.43 mW, 83.7% |
| Logic power at idle, RUN at 1 | at most 50% of release 1.3's 8.245 mW | 1.939 mW, 23.5% |
| Logic power at idle, RUN at 0 | at most 50% of release 1.3's 7.845 mW | 1.502 mW, 19.2% |
| Throughput | at most 2,420 lane cycles per compression (2,460 locked) | 2,420 (605 cycles at LANES = 4) |
| Function | release 1.3's at every port and register | bench, coverage (lines 99.8%, branches 99.5%), mutants (27 of 30, 17 of 20), gate-level simulation and equivalence pass; 3,455 registers and nets equal to 1.3's in every cycle of all 12 runs |
| Idle-gate check | every gate closed in both idle states | RTL assertions; each of 32 enable lines held open is caught |
| Core clock, setup at SS | 800 ps, 27 ps uncertainty, 5% OCV | met, +11.0 ps (`func`) |
| Hold at SS and FF | 8 ps uncertainty | met, +13.5 ps (FF), +41.3 ps (SS) |
| Scan shift | 10 ns | met, setup +193.7 ps (SS) |
| Clock arrival | mean `clk` at the flip-flops and port registers within 10 ps of 1.0's | flip-flops 342.3 / 192.8 ps, port registers 339.1 / 194.0 ps at SS / FF against 339.3 / 184.1 and 341.9 / 186.9; port registers spread 16.7 ps (SS) |
| Slot | outline, pins, pin order, macros, grid and M7 reservation of 1.0 | met (frozen against 1.0's DEF, floorplan check) |
| Spare cells | release 1.3's plan | 1,036 in 37 islands, 1.69% of 61,221 placed cells; spare check passes |
| Vt mix, final netlist | SLVT at most 35%, RVT at least 30% | SLVT 0.9%, LVT 3.4%, RVT 95.7%; leakage 13.2 µW (22.7 µW closed) |
| Static IR drop | at most 3% per rail | 1.41% (estimate) |
| DRC, LVS | clean | 0 markers beyond the stock classes; LVS pass |
| Global routing | no overflow | not met: 327 gcell edges one track over the adjusted capacity, each with free tracks; detailed route clean |
| Hand-off views | stand alone; LEF identical to 1.0's | LEF identical to 1.0's; every worst slack within 1.1 ps of the sign-off's (`make handoff RELEASE=1.4`) |

## Status

Release 1.4 is signed off. `corregidor_mhe_1250-power` gave SIGNOFF PASS
with 29 checks and `--record` on its first layout (run 022), with its
goals on logic power and throughput, and again with `--release` from a
clean clone of commit 09071f9, which rebuilt the same DEF (run 023). The
release is commit b4663a3, whose layout inputs are those of 09071f9.

At commit 3ac1a96 every release was built and signed off again with
`--release` from clean clones (run 026). Every DEF came out byte-identical
to its release's. Releases 1.0, 1.2, 1.3 (both configurations) and 1.4
gave SIGNOFF PASS with their records matched, and the own checks passed
on every database. Release 1.1's configuration fails on its one pending
row (47 nets rerouted against 45), which `--release` counts as a failure
and a plain run as open. Commit 3ac1a96 also runs the flow's own Makefile
one job at a time, since CI's `make -j 4 ci` had let it copy a placement
database before it was written. Later commits synchronize the patched
copies by content, measure idle power from a random start (run 024) and
add the tests of the mutant survivors (run 025), and change no layout
input. CI passed from a clean clone of commit 7cb62fe with an empty HOME
in 13 minutes on an otherwise idle machine (14 minutes at commit ec3ad62
beside two release runs).

Still open or not covered:

- The release runs of run 026 were split over two clones, with `make
  signoff RELEASE=R` for each release, so the whole `make signoff` was not
  run in one call. The hand-off views were not written again there.
- Global routing ends with gcell edges one track over the capacity that the
  platform's layer adjustment leaves, against a target of none: 257 in the
  1.125 GHz grade, 200 in release 1.3 and 327 in release 1.4. Every such
  edge has free tracks, and detailed routing is clean.
- With the layout tool's delay for inputs that switch together, which the
  sign-off's timer does not count, `func` setup at SS reads -39.1 ps on
  release 1.4 and -6.5 ps on release 1.3 (`make joint-inputs`).
- The sign-off's mutant check reads the RTL without its assertions, so the
  idle-gate check is seen only by the project's own mutants. Six mutants
  of the sign-off's draw survive the block's bench, so its count stays at
  27 of 30 and 17 of 20. `make power-survivors RELEASE=1.4` shows five of
  them failing a unit test or the linear layer's lockstep comparison with
  release 1.3, and proves the sixth (the settle window cut to one cycle)
  to change no port or register of the linear layer (run 025). Mutant 100
  (the reset tail cut from 9 to 5 cycles) shows only in that comparison,
  after resets shorter than the specification's 16 cycles.
- Idle power counts the bench's random `din_data` with `din_valid` low as
  idle activity. From a random start instead of X, release 1.4 reads the
  same figures and release 1.3 0.16 mW more in each state (run 024).
  Scan shift power is a vectorless estimate.
- The macros have typical-only views, so their timing carries a 10%
  derate, their power is the models' clock-pin power plus the
  specification's assumption at every edge whatever the chip enable, and
  figures through them are estimates.
- Release 1.4's own equivalence of its RTL with release 1.3's is shown by
  lockstep simulation over the bench's runs, not proved: the team's
  equivalence tool ended undecided with the new registers unpaired.
- Three mutants survive the testbench in every release before 1.4, and a
  CONFIG that never changes while RUN is 1 is checked, not proved
  (`runs/021_mutant_survivors.rst`).
- The scan shift simulation runs without delays, and no top-level timing
  of several instances was run.

## Building and checking

The repository needs the ASAP7 platform of OpenROAD-flow-scripts
(`FLOW_HOME`), OpenROAD, Yosys with its ABC, Verilator, Python 3 with
pytest, rsync, the Z3 SMT solver and ImageMagick (for the ECO's derivation and picture), and the
machine's `signoff` command, which is the project's sign-off. The team's
own synthesis, layout, simulation and equivalence tools are named only in
`tools/`, whose README gives their versions and the step each one runs.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI): model tests, unit tests (the ring node's also on the 1.1 and 1.3 patches), testbench, design rules and mutants at RTL, the design and bench checks of the 1.1 and 1.3 ECOs and of the 1.4 base, the lock and design checks of the 1.25 GHz grade and its spare-cell base, four-state check, synthesis to global placement with its checks, equivalence of the placed netlist, early sign-off |
| `make synth`, `floorplan`, `place`, `cts`, `grt`, `route`, `final` | one stage of the layout, each from the database of the stage before; with `RELEASE=1.2`, of the 1.25 GHz grade in `build/grade1250` |
| `make eco`, `make recover` | the timing ECO stage on the routed database, then the leakage recovery: the 1.0 database, or with `RELEASE=1.2` the grade's |
| `make broadcast` | release 1.1: the patches of `eco/broadcast/` applied to a copy, its synthesis, the derived cell changes and the CONFIG broadcast ECO on the recovered 1.0 database |
| `make signoff` | every stage from a clean checkout to the six databases (1.0, the 1.1 ECO, the 1.25 GHz grade, its spare-cell base, the job-start ECO and the 1.4 base), then for each the whole sign-off and the project's own checks |
| `make handoff` | GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC and the Vt report of 1.1 into `build/handoff/1.1/`, with the views' checks and their timing against the sign-off; `RELEASE=1.0`, `1.2`, `1.3` or `1.4` for the other releases |
| `make own-checks`, `clock-report`, `path-groups` | the project's own checks, clock tree figures and timing margins by path group of 1.1, or of the release that `RELEASE` names |
| `make clock-arrival RELEASE=1.2` | the grade's mean `clk` arrival against 1.0's (part of its own checks) |
| `make layout-image` | the picture of 1.1's layout, or with `RELEASE=1.2` of the 1.25 GHz grade and with `RELEASE=1.4` of the power base (the README's) |
| `make broadcast-mutants`, `broadcast-picture` | the mutants of the lines that 1.1 changed, and the picture of the ECO's cells |
| `make recover RELEASE=1.3`, `make jobstart RELEASE=1.3` | release 1.3: the spare-cell base in `build/spares1250`, then the job-start change derived, mapped onto its spares, routed with every other wire held and spliced into the base's DEF |
| `make own-checks RELEASE=1.3` (`LAYOUT=8_recover` for the base) | the own checks of the ECO's database or the base's, with the spare-cell check, the route and derivation self-tests and the mutants of the changed lines |
| `make signoff RELEASE=1.3 [SIGNOFF_FLAGS=--release]` | release 1.3 alone: the slot DEF of 1.0, the base and the ECO, both configurations and their own checks |
| `make spare-picture`, `jobstart-picture` | the pictures of the islands and of the spares that the job start uses |
| `make recover RELEASE=1.4`, `make signoff RELEASE=1.4 [SIGNOFF_FLAGS=--release]` | release 1.4: the power base in `build/power1250`, then its sign-off and own checks (with idle power, the gate-enable mutants and the lockstep comparison with release 1.3) |
| `make idle-power`, `power-measure`, `shift-power`, `joint-inputs` | idle power in both states, the workload breakdown by unit, gate and flop, the scan shift estimate, and the slack with the layout tool's joint-input delay, of the release that `RELEASE` names |
| `make power-mutants`, `power-lockstep RELEASE=1.4` | each gate's enable held open against the idle-gate check, and release 1.4's RTL against release 1.3's in lockstep |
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
`make recover RELEASE=1.4` builds the power base, which
`signoff/corregidor_mhe_1250_power.toml` signs off; CI runs its lock,
design and bench checks.
`build/` holds every generated file. CI runs `.ci/run`, which installs the
packages it uses and then calls `make ci` with four checks at a time
(`make -j 4 ci`).

## Documents

| File | Contents |
|---|---|
| `doc/plan.rst` | the specification: function, lanes, memories, clocks, resets, floorplan, budgets, the 1.25 GHz grade, spare cells and the clock gating of release 1.4 |
| `doc/releases.rst` | each release's targets and results, with their pictures |
| `doc/interface.rst` | ports, ring registers and what is seen at them |
| `doc/design_review.rst` | the review of the plan and the test or run that covers each finding |
| `doc/integration.rst` | integration notes for the top level: views, pins, power, clocks, resets, budgets, ring, scan and the 1.25 GHz grade |
| `eco/broadcast/` | the RTL, testbench and unit-test changes of release 1.1, as patches |
| `eco/job_start/` | the RTL, testbench and unit-test changes of release 1.3, as patches applied after those of 1.1 |
| `eco/power/` | the clock gates of release 1.4 with their testbench and unit-test changes, applied after those of 1.3 |
| `runs/` | the table of runs and a record of each run that decided something |
| `model/` | the reference model, the round-constant generator and the vector writer |
