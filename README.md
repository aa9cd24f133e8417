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

## 1 Release 1.4

Release 1.4 is release 1.3's function laid out again at 1.25 GHz with clock
gates for power. It is signed off. `corregidor_mhe_1250-power` gave SIGNOFF
PASS on its first layout (run 022) and again with `--release` from a clean
clone, which rebuilt the same DEF (run 023). The release is commit b4663a3,
whose layout inputs are those of commit 09071f9. The results below are those
of run 022 on the layout of commit 09071f9, except the two rows that name run
023, whose figures were taken at commit b4663a3. Figures through the macros'
typical-only models are estimates, and glitch power is not counted by the
sign-off. The runs are recorded in
[runs/022_power_base.rst](runs/022_power_base.rst) and
[runs/023_release.rst](runs/023_release.rst).

The targets of release 1.4 and their results are given in the following table.

| Target | Specification | Result | Run, commit |
|---|---|---|---|
| Logic power at the workload, TT | at most 90% of release 1.3's 30.40 mW (27.36 mW) | 25.43 mW, 83.7% | 022, 09071f9 |
| Logic power at idle, RUN at 1 | at most 50% of release 1.3's 8.245 mW | 1.939 mW, 23.5% | 022, 09071f9 |
| Logic power at idle, RUN at 0 | at most 50% of release 1.3's 7.845 mW | 1.502 mW, 19.2% | 022, 09071f9 |
| Throughput | at most 2,420 lane cycles per compression (2,460 locked) | 2,420 (605 cycles at LANES = 4) | 022, 09071f9 |
| Function | release 1.3's at every port and register | bench, coverage (lines 99.8%, branches 99.5%), mutants (27 of 30, 17 of 20), gate-level simulation and equivalence pass; 3,455 registers and nets equal to 1.3's in every cycle of all 12 runs | 022, 09071f9 |
| Idle-gate check | every gate closed in both idle states | RTL assertions; each of 32 enable lines held open is caught | 023, b4663a3 |
| Core clock, setup at SS | 800 ps, 27 ps uncertainty, 5% OCV | met, +11.0 ps (`func`) | 022, 09071f9 |
| Hold at SS and FF | 8 ps uncertainty | met, +13.5 ps (FF), +41.3 ps (SS) | 022, 09071f9 |
| Scan shift | 10 ns | met, setup +193.7 ps (SS) | 022, 09071f9 |
| Clock arrival | mean `clk` at the flip-flops and port registers within 10 ps of 1.0's | flip-flops 342.3 / 192.8 ps, port registers 339.1 / 194.0 ps at SS / FF against 339.3 / 184.1 and 341.9 / 186.9; port registers spread 16.7 ps (SS) | 022, 09071f9 |
| Slot | outline, pins, pin order, macros, grid and M7 reservation of 1.0 | met (frozen against 1.0's DEF, floorplan check) | 022, 09071f9 |
| Spare cells | release 1.3's plan | 1,036 in 37 islands, 1.69% of 61,221 placed cells; spare check passes | 022, 09071f9 |
| Vt mix, final netlist | SLVT at most 35%, RVT at least 30% | SLVT 0.9%, LVT 3.4%, RVT 95.7%; leakage 13.2 µW (22.7 µW closed) | 022, 09071f9 |
| Static IR drop | at most 3% per rail | 1.41% (estimate) | 022, 09071f9 |
| DRC, LVS | clean | 0 markers beyond the stock classes; LVS pass | 022, 09071f9 |
| Global routing | no overflow | not met: 327 gcell edges one track over the adjusted capacity, each with free tracks; detailed route clean | 022, 09071f9 |
| Hand-off views | stand alone; LEF identical to 1.0's | LEF identical to 1.0's; every worst slack within 1.1 ps of the sign-off's (`make handoff RELEASE=1.4`) | 023, b4663a3 |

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

1.5 compact slot (26,000 µm² ceiling): in progress, see Open items

At commit 3ac1a96 every release was built again from clean clones, with
every DEF byte-identical to its release's, and signed off with `--release`
(run 026). Each gave SIGNOFF PASS except release 1.1, whose one pending row
(47 nets rerouted against 45) counts as a failure under `--release`.

## 3 Open items

The following items are open or not covered. Section 3 of the Releases
document gives each of them in full.

- Release 1.5 (compact slot) is being laid out; not signed off.
- The whole `make signoff` was not run in one call, and run 026 did not write the hand-off views again.
- Global routing ends with gcell edges one track over the adjusted capacity (327 in release 1.4), each with free tracks.
- With the layout tool's delay for inputs that switch together, `func` setup at SS reads -39.1 ps on release 1.4.
- Six mutants survive release 1.4's bench in the sign-off's check, of which the project's own tests catch five and a proof covers the sixth.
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
1.0 to 1.4. The Commands document ([doc/commands.rst](doc/commands.rst))
describes every other target.

| Command | What it does |
|---|---|
| `make ci` | the checks of every landing (the test command of CI, which `.ci/run` calls as `make -j 4 ci`) |
| `make signoff` | every release from a clean checkout to its databases, then the whole sign-off and the project's own checks of each, over some hours; with `RELEASE=R` one release, and `SIGNOFF_FLAGS=--release` for a release run |
| `make release-layout RELEASE=R` | the final layout of release R (DEF and GDS) from its sources |
| `make handoff RELEASE=R` | the hand-off views of release R in `build/handoff/R/`, with their checks |
| `make own-checks RELEASE=R` | the project's own checks of release R's database |
