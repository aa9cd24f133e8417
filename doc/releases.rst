=============================
Corregidor-MHE Releases
=============================

1 Design
========

Corregidor-MHE (``corregidor_mhe``) is one flat ASAP7 block with six SRAM
macros that builds Merkle subtrees with an Anemoi-style compression. Two
releases are delivered. Release 1.7 takes the accelerator's slot of
223.328 x 139.590 µm, which releases 1.0 to 1.4 took, and release 1.6 the
compact slot of 183.392 x 114.480 µm in the hash row laid out for release
1.5. Release 1.7 is the 1.25 GHz grade and also serves the rows of the
1.125 GHz grade, since it keeps that slot's pins, outline, absolute port
delays and mean clock arrival. Release 1.6 is the 1.333 GHz grade and
also serves the compact row at 1.25 GHz.

Releases 1.0 to 1.5 are withdrawn because of a fault at the input port.
They count a high ``din_ready`` as a transfer, so while exactly one leaf
is left before the loading fill closes, ``din_ready`` toggles every
cycle, and a sender that offers a word only in the cycles where it is low
is not served (Interface Specification, sections 2.4 and 8). Release 1.7
replaces releases 1.0 to 1.4, and release 1.6 replaces release 1.5.
Release 1.6 as first delivered at commit 25fc82f has the same fault and
is withdrawn too. The database of every withdrawn release still rebuilds
byte for byte with ``make release-layout RELEASE=R``, because later
releases take their pins, outline and ports from them, and the sections
below keep their figures.

Figures that rest on the macros' typical-only timing and power models
are estimates, and throughput comes from the testbench's workload run in
the same sign-off. The releases are listed in the following table.

=======  =========  =======  ===========  =========  ===================================================================  ==============================================
Release  Grade      Slot     Commit       Status     Function and database                                                Sign-off configuration
=======  =========  =======  ===========  =========  ===================================================================  ==============================================
1.0      1.125 GHz  1.0      377cb1c      withdrawn  the block as first signed off (run 010), VERSION 0x0100              ``signoff/corregidor_mhe.toml``
1.1      1.125 GHz  1.0      5186f40      withdrawn  CONFIG broadcast, an ECO on 1.0's database (runs 011, 012), 0x0101   ``signoff/corregidor_mhe_broadcast.toml``
1.2      1.25 GHz   1.0      00a663b      withdrawn  release 1.1's function laid out at 800 ps (runs 013 to 015)          ``signoff/corregidor_mhe_1250.toml``
1.3      1.25 GHz   1.0      41356cc      withdrawn  spare-cell base (0x0101) and the job start in metal on it (0x0102)   ``signoff/corregidor_mhe_1250_spares.toml``,
                                                                                                                                     ``signoff/corregidor_mhe_1250_jobstart.toml``
1.4      1.25 GHz   1.0      b4663a3      withdrawn  release 1.3's function with clock gates for power (0x0102)           ``signoff/corregidor_mhe_1250_power.toml``
1.5      1.25 GHz   compact  16bee17      withdrawn  release 1.4's netlist in the compact slot of 20,995 µm² (0x0102)     ``signoff/corregidor_mhe_compact.toml``
1.6      1.333 GHz  compact  35c56e7      delivered  release 1.4's function, input port mended, at 750 ps (0x0102)        ``signoff/corregidor_mhe_compact_1333.toml``
1.7      1.25 GHz   1.0      d89aead      delivered  release 1.6's RTL laid out as release 1.4 at 800 ps (0x0102)         ``signoff/corregidor_mhe_1250_ready.toml``
=======  =========  =======  ===========  =========  ===================================================================  ==============================================

2 Release 1.7
=============

Release 1.7 is the mended power base: release 1.6's RTL, which is release
1.4's function with the mended input port (``eco/din_ready/``),
synthesized at 800 ps (``build/ready1250/synth``) and laid out with
release 1.4's settings and spare plan in release 1.0's slot
(``flow/config_1250_ready.mk``, ``build/ready1250``). It replaces
releases 1.0 to 1.4 in the accelerator's 24 slots of that outline. Its one
setting of its own holds the clock tree's sink clusters to 24 registers,
the load of release 1.4's fuller leaves, so that the mean ``clk`` arrival
stays within 10 ps of release 1.0's (Hash Engine Specification, section
15). The configuration ``corregidor_mhe_1250-ready`` has release 1.4's
locked limits, goals and frozen slot. The unit test of the input port and
the bench's ``closing_leaf`` test, run at 800 ps, pass on it and fail on
release 1.4's port (``make ready-closing-test``).

The targets of release 1.7 and their results are given in the following
table, with the run and commit of each figure.

=============================  ===================================================================  ============================================================================================  ============
Target                         Specification                                                        Result                                                                                        Run, commit
=============================  ===================================================================  ============================================================================================  ============
Setup at SS, 800 ps, 5% OCV    met in ``func`` and ``shift``                                        +11.7 ps (``func``, lane 3 product), +177.1 ps (``shift``); ``din`` +13.7 ps                  039, 745fe2c
Hold at SS and FF              met                                                                  +13.5 ps (FF), +41.4 ps (SS)                                                                  039, 745fe2c
Clock arrival                  mean ``clk`` at the flip-flops and port registers within 10 ps of    338.7 / 190.5 ps and 336.8 / 192.0 ps at SS / FF, against 339.3 / 184.1 and 341.9 / 186.9     039, 745fe2c
                               release 1.0's at SS and FF                                           (distances -0.6 / +6.4 and -5.1 / +5.1); port registers spread 23.1 / 14.6 ps
Throughput                     at most 2,420 lane cycles per compression (release 1.4's)            2,420 (605 cycles on four lanes)                                                              039, 745fe2c
Function                       release 1.6's RTL; bench, coverage, mutants, gate level,             pass; lines 99.8%, branches 99.5%, mutants 27 of 30 and 17 of 20; ``ready-units``,            039, 745fe2c
                               equivalence; closing leaf taken at its first offer                   ``ready-closing`` (800 ps) and ``ready-closing-test`` pass
Logic power, workload          at most 27.36 mW (release 1.4's goal)                                25.19 mW; 64.0 mW with the macros' 38.81 mW (estimate)                                        039, 745fe2c
Idle power                     at most 4.12 / 3.92 mW (RUN at 1 / 0), four-state                    1.890 / 1.470 mW; each of 32 enable lines held open is caught                                 039, 745fe2c
Static IR drop                 at most 3% per rail                                                  VDD 1.28%, VSS 1.41%                                                                          039, 745fe2c
Vt mix, leakage at TT          SLVT at most 35%, RVT at least 30%                                   SLVT 1.3%, LVT 3.4%, RVT 95.3%; 14.97 µW (26.47 µW closed)                                    039, 745fe2c
Routing                        no gcell edge over its real capacity; detailed route clean           met; tightest area 84%; 230 edges over the adjusted capacity (aim of none not met)            039, 745fe2c
Area                           release 1.0's outline, utilization reported                          223.328 x 139.590 µm; cell area 9,692 µm², 52.3%; 61,824 placed cells                         039, 745fe2c
Spares                         release 1.3's mix, 1 to 2%, within 25 µm of an island                1,036 in 37 islands, 1.68%, farthest cell 22.51 µm                                            039, 745fe2c
Slot                           ports, pins, pin order and outline frozen against 1.0's DEF          frozen check passes; floorplan check passes against 1.0's slot                                039, 745fe2c
Hand-off views                 LEF identical to 1.0's, SS and FF Liberty, netlist, SPEF, SDC, Vt    ``make handoff RELEASE=1.7`` passes; LEF identical to 1.0's; slacks within 0.7 ps             039, 745fe2c
DRC, LVS                       clean                                                                0 markers beyond the stock classes; LVS pass                                                  039, 745fe2c
=============================  ===================================================================  ============================================================================================  ============

.. image:: layout_1250_ready.png

3 Release 1.6
=============

Release 1.6 is the 1.333 GHz grade: release 1.4's function with the
input port's ready mended (``eco/din_ready/``), synthesized at 750 ps
(``build/compact1333/synth``) and laid out in release 1.5's compact slot
with ``flow/config_compact_1333.mk``, so that it drops into the same hash
row with an identical LEF. ``din_ready`` counts only a transferred word
against the input buffer and the fill's leaf limit (Interface
Specification, sections 2.4 and 8). The grade's limits are
locked as ``corregidor_mhe_compact_1333`` (Hash Engine Specification,
section 14). Beyond release 1.5's flow, the grade has four steps of its
own: scan chains that start and end beside their scan pins, a port-leaf
ECO that judges each corner apart and sizes leaves both ways, an M7 pair
every three reserved-track periods over the register files, and a
half-density strip beside ``u_level0``'s pin edge in global placement.
The README gives the release's targets and results.

``corregidor_mhe_compact_1333`` gave SIGNOFF PASS with 29 checks and
``--record`` from a clean clone of commit b3839b8 (run 036, DEF
570ad116), with every own check passing. A clean clone of commit 35c56e7,
the release, rebuilt the same DEF and gave SIGNOFF PASS with 30 checks
and ``--release``, its record matched (run 037).

The path groups with the least setup slack at SS are compared with
release 1.5's at 800 ps in the following table, in ps, from the
sign-off's parasitics in the sign-off's timer (``make path-groups``, runs
029 and 036).

========================  ========  ==========
Group, setup at SS        1.5       1.6
========================  ========  ==========
``din``                   15.1      9.6
``dout_ready`` load, pop  12.6      10.4
``scan_in``               30.4      11.2
lane 6 step sum           13.9      12.3
lane 5 reduced u, base    15.4      12.6
linear layer              14.6      13.0
lane 7 fold sum           15.3      13.7
lane 3 product            12.6      14.2
lane 2 partial products   15.2      14.4
clock gate enables        18.3      15.0
lane 4 reduction factor   18.4      15.4
input unit                20.7      17.2
sequencer, tree walk      19.6      18.2
ring node                 49.2      30.1
========================  ========  ==========

Release 1.5's column is timed at 800 ps and release 1.6's at 750 ps. The
worst group is ``din`` at +9.6 ps, on the path from ``din_valid`` to the
``din_ready`` register that the mend adds, through five cells. No group
below 25 ps of hold at FF fell under 13.3 ps.

4 Status and Open Items
=======================

Release 1.7 gave SIGNOFF PASS with 29 checks and ``--record`` from a
clean clone of commit 745fe2c (run 039, DEF 2861ca2b), with every own
check passing. A clean clone of commit d89aead, the release, which records that run's figures, rebuilt the same DEF and gave SIGNOFF PASS with 30 checks and ``--release``, its record matched and every own check passing (run 040). Release 1.6 was signed off with ``--release`` at
commit 35c56e7 (run 037). A clean clone of commit 5406fa1 rebuilt the
DEFs of releases 1.0 to 1.6 byte-identical to their releases' (run 038).

The withdrawn releases are not signed off again, since ``make signoff``
takes the delivered releases. They were last signed off with
``--release`` in run 032, where release 1.1 failed on its one pending row
(``signoff/pending``). The ECOs of releases 1.1 and 1.3
(``flow/broadcast.tcl``, ``flow/jobstart.tcl`` and the scripts that they
call) serve no delivered release. They run in ``make release-layout
RELEASE=1.1`` and ``RELEASE=1.3``, which rebuilt their DEFs at commit
5406fa1 (run 038), and neither CI nor ``make signoff`` runs them. The
whole ``make signoff`` of both delivered releases was not run in one
call. Each was signed off by ``make signoff RELEASE=R``.

The following items are still open or not covered.

- Global routing ends with gcell edges one track over the capacity that
  the platform's layer adjustment leaves, against an aim of none: 5,186
  in release 1.6 and 230 in release 1.7 (row
  ``global-route-overflow`` of ``signoff/pending``). Every such edge has
  free tracks, and detailed routing is clean. The compact slot leaves
  fewer tracks for the same wires.
- The clock rules of each slot were met on one layout of each release.
  A small change of the netlist or the settings moves the leaves of the
  clock tree, and with them the mean arrival and the port-register spread
  by more than 10 ps, so a later netlist can miss the rules again.
- The ``din_valid`` to ``din_ready`` path that the mend adds is release
  1.6's worst setup path (+9.6 ps) and +13.7 ps, behind four lane and linear-layer groups, in release 1.7.
- ``closing_leaf`` is not among the twelve runs of the sign-off's bench,
  so the sign-off's mutant check does not run it (``make ready-closing``
  does). It takes the phase of the offers from the clock's parity, and no
  top-level case puts the closing leaf's write beside a hash read of its
  bank. The unit test covers words held in the skid entries.
- The bounds that the Interface Specification gives for the root wait,
  the ``din_ready`` bubbles and the crossing margins were derived from the
  RTL and checked in zero-delay simulations at 750 ps. The root bound was
  not driven to its limit.
- With the layout tool's delay for inputs that switch together, which the
  sign-off's timer does not count, ``func`` setup at SS reads -46.7 ps on
  release 1.6 (``make joint-inputs``, run 036). It was not measured on
  release 1.7.
- The sign-off's mutant check reads the RTL without its assertions, so the
  idle-gate check is seen only by the project's own mutants. Six mutants
  of the sign-off's draw survive the bench of the clock-gated RTL, so its
  count stays at 27 of 30 and 17 of 20. ``make power-survivors
  RELEASE=1.4`` shows five of them failing a unit test or the linear
  layer's lockstep comparison with release 1.3, and proves that the sixth
  (the settle window cut to one cycle) changes no port or register of the
  linear layer (run 025).
- Idle power counts the bench's random ``din_data`` with ``din_valid`` low
  as idle activity, and scan shift power is a vectorless estimate.
- The macros have typical-only views, so their timing carries a 10%
  derate, and their power is the models' clock-pin power plus the
  specification's assumption at every edge whatever the chip enable.
  Figures through them are estimates.
- The equivalence of the clock-gated RTL with release 1.3's is shown by
  lockstep simulation over the bench's runs, not proved.
- The scan shift simulation runs without delays, and no top-level timing
  of several instances was run.

5 Release 1.5 (Withdrawn)
=========================

Release 1.5 is withdrawn because of the input port's fault (section 1).
Release 1.6 replaces it in the same hash row.

Release 1.5 lays release 1.4's netlist out afresh in a compact slot of
183.392 x 114.480 µm (20,995 µm², 1.602:1) for a hash row drawn for it, in
``build/compact`` with ``flow/config_compact.mk``. The function, clocks,
modes, port budgets, clock tree plan and spare plan are release 1.4's.
Six outlines from 24,984 to 19,985 µm² were laid out, and the smallest
whose global route stayed within the real track capacity and whose
detailed route ended clean was taken (run 028, Hash Engine Specification,
section 13). The ECO delays the clock leaves of the digest input
registers nearest the clock port, so the port registers spread 9.7 ps.

The configuration ``corregidor_mhe_compact`` gave SIGNOFF PASS with 29
checks and ``--record`` on the release's first layout (run 029, commit
062aed5). A clean clone of commit 16bee17 rebuilt the same DEF (902c1d7d)
and gave SIGNOFF PASS again with ``--release`` (run 030), after a first
release run failed only the frozen check, which found no release 1.4 DEF to
start from. The release is commit 16bee17, whose layout inputs are those
of 062aed5.

The targets of release 1.5 and their results are given in the following
table, with the run and commit of each figure.

===========================  ===================================================================================================  ==============================================================================================  ============
Target                       Specification                                                                                        Result                                                                                          Run, commit
===========================  ===================================================================================================  ==============================================================================================  ============
Die                          at most 26,000 µm², aspect 1.59 to 1.61                                                              183.392 x 114.480 µm, 20,995 µm², 1.602 (release 1.4: 31,174 µm²)                               029, 062aed5
Starting utilization         as the floorplan step measures it, set for 1.5                                                       72.47%, held at 72 ± 1% by the floorplan check                                                  029, 062aed5
Throughput                   at most 605 cycles per compression on four lanes                                                     605                                                                                             029, 062aed5
Function                     release 1.4's RTL; bench, coverage, mutants, gate level, equivalence                                 pass; lines 99.8%, branches 99.5%, mutants 27 of 30 and 17 of 20                                029, 062aed5
Setup at SS, 800 ps, 5% OCV  met in ``func`` and ``shift``                                                                        +12.6 ps (``func``), +132.5 ps (``shift``)                                                      029, 062aed5
Hold at SS and FF            met                                                                                                  +13.1 ps (FF), +39.5 ps (SS)                                                                    029, 062aed5
Clock arrival                mean ``clk`` at flip-flops and port registers no later than 1.4's; port spread at most 16.7 ps (SS)  338.6 / 191.4 ps and 337.1 / 192.0 ps at SS / FF; spread 9.7 ps                                 029, 062aed5
Routing                      no gcell edge over its real capacity; detailed route clean                                           met; 3,151 edges over the adjusted capacity (aim of none not met; 1.4: 327)                     029, 062aed5
Logic power, workload        at most release 1.4's 25.43 mW                                                                       25.27 mW                                                                                        029, 062aed5
Idle power                   at most 50% of release 1.3's (4.12 / 3.92 mW)                                                        1.881 mW (RUN at 1), 1.483 mW (RUN at 0); 1.4: 1.939 / 1.502                                    029, 062aed5
Static IR drop               at most 3% per rail                                                                                  VDD 1.44%, VSS 1.37%                                                                            029, 062aed5
Vt mix, leakage at TT        SLVT at most 35%, RVT at least 30%                                                                   SLVT 1.4%, LVT 4.1%, RVT 94.5%; 15.5 µW (31.7 µW closed)                                        029, 062aed5
Spares                       release 1.3's mix, 1 to 2%, within 25 µm of an island                                                1,036 in 37 islands, 1.72%, farthest cell 16.98 µm                                              029, 062aed5
Slot                         pins and order as 1.0's, M8/M9 grid offsets, M7 reservation                                          ports and pin order frozen against 1.4; floorplan, reserved-track and supply-point checks pass  029, 062aed5
DRC, LVS                     clean                                                                                                0 markers beyond the stock classes; LVS pass                                                    029, 062aed5
Hand-off views               LEF, Liberty, netlist, SPEF, SDC, Vt report                                                          ``make handoff RELEASE=1.5`` passes; worst slacks within 2.6 ps of the sign-off's               030, 16bee17
===========================  ===================================================================================================  ==============================================================================================  ============

6 Release 1.4 (Withdrawn)
=========================

Release 1.4 is withdrawn because of the input port's fault (section 1).
Release 1.7 replaces it in the same slot, with the same settings.

Release 1.4 lays the 1.25 GHz grade out again from release 1.3's RTL with
the patches of ``eco/power/``, in ``build/power1250``. The sequencer, the
linear layer, the digest output and the stage behind the digest input
register each get a coarse clock gate near the root, and 20 fine gates
below them and in the lanes stop the registers that hold in most cycles.
Each gate opens on its registers' own load condition (Hash Engine
Specification, section 12). Release 1.3's breakdown (run 019) showed that
the lanes work in every cycle, so the saving comes from the flip-flops
that held while clocked and from the clock tree above them. The targets of
release 1.4 and their results are given in the following table, from run
022 on the layout of commit 09071f9 except the two rows that name run 023.

===============================  =======================================================================  ==============================================================================================================================================================================================  ============
Target                           Specification                                                            Result                                                                                                                                                                                          Run, commit
===============================  =======================================================================  ==============================================================================================================================================================================================  ============
Logic power at the workload, TT  at most 90% of release 1.3's 30.40 mW (27.36 mW)                         25.43 mW, 83.7%                                                                                                                                                                                 022, 09071f9
Logic power at idle, RUN at 1    at most 50% of release 1.3's 8.245 mW                                    1.939 mW, 23.5%                                                                                                                                                                                 022, 09071f9
Logic power at idle, RUN at 0    at most 50% of release 1.3's 7.845 mW                                    1.502 mW, 19.2%                                                                                                                                                                                 022, 09071f9
Throughput                       at most 2,420 lane cycles per compression (2,460 locked)                 2,420 (605 cycles at LANES = 4)                                                                                                                                                                 022, 09071f9
Function                         release 1.3's at every port and register                                 bench, coverage (lines 99.8%, branches 99.5%), mutants (27 of 30, 17 of 20), gate-level simulation and equivalence pass; 3,455 registers and nets equal to 1.3's in every cycle of all 12 runs  022, 09071f9
Idle-gate check                  every gate closed in both idle states                                    RTL assertions; each of 32 enable lines held open is caught                                                                                                                                     023, b4663a3
Core clock, setup at SS          800 ps, 27 ps uncertainty, 5% OCV                                        met, +11.0 ps (``func``)                                                                                                                                                                        022, 09071f9
Hold at SS and FF                8 ps uncertainty                                                         met, +13.5 ps (FF), +41.3 ps (SS)                                                                                                                                                               022, 09071f9
Scan shift                       10 ns                                                                    met, setup +193.7 ps (SS)                                                                                                                                                                       022, 09071f9
Clock arrival                    mean ``clk`` at the flip-flops and port registers within 10 ps of 1.0's  flip-flops 342.3 / 192.8 ps, port registers 339.1 / 194.0 ps at SS / FF against 339.3 / 184.1 and 341.9 / 186.9; port registers spread 16.7 ps (SS)                                             022, 09071f9
Slot                             outline, pins, pin order, macros, grid and M7 reservation of 1.0         met (frozen against 1.0's DEF, floorplan check)                                                                                                                                                 022, 09071f9
Spare cells                      release 1.3's plan                                                       1,036 in 37 islands, 1.69% of 61,221 placed cells; spare check passes                                                                                                                           022, 09071f9
Vt mix, final netlist            SLVT at most 35%, RVT at least 30%                                       SLVT 0.9%, LVT 3.4%, RVT 95.7%; leakage 13.2 µW (22.7 µW closed)                                                                                                                                022, 09071f9
Static IR drop                   at most 3% per rail                                                      1.41% (estimate)                                                                                                                                                                                022, 09071f9
DRC, LVS                         clean                                                                    0 markers beyond the stock classes; LVS pass                                                                                                                                                    022, 09071f9
Global routing                   no overflow                                                              not met: 327 gcell edges one track over the adjusted capacity, each with free tracks; detailed route clean                                                                                      022, 09071f9
Hand-off views                   stand alone; LEF identical to 1.0's                                      LEF identical to 1.0's; every worst slack within 1.1 ps of the sign-off's (``make handoff RELEASE=1.4``)                                                                                        023, b4663a3
===============================  =======================================================================  ==============================================================================================================================================================================================  ============

The configuration ``corregidor_mhe_1250-power`` gave SIGNOFF PASS with 29
checks and ``--record`` on the release's first layout (run 022), with its
goals on logic power and throughput. A clean clone of commit 09071f9
rebuilt the same DEF and gave SIGNOFF PASS again with ``--release`` (run
023). The release is commit b4663a3, whose layout inputs are those of
09071f9.

7 Release 1.3 (Withdrawn)
=========================

Release 1.3 is withdrawn because of the input port's fault (section 1).
Release 1.7 replaces it in the same slot.

Release 1.3 lays the 1.25 GHz grade out again with 37 spare islands of 28
RVT cells (inverters, a buffer, NAND2, NOR2, AND2, OR2, AOI21, OAI21,
AOI22, OAI22, XOR2, XNOR2, tie cells and two non-scan flip-flops on the
ungated clock of the logic beside them), inserted after global placement
on a 7 x 5 grid and beside the ring node and the sequencer, so that no
cell is farther than 25 µm from a complete island (specification, section
11; run 016). On that base the job-start change makes a CONTROL write
that raises RUN clear STATUS.RANGE_ERROR and PAD_ERROR (Interface
Specification, section 3.6), derived from the patched RTL's synthesis and
made in metal on 25 spares. No cell is added, moved or resized, and only
the 56 nets whose pins change are routed, with every other wire held
(run 017).

Run 018 built the release from a clean clone at commit 41356cc: ``make
signoff RELEASE=1.3 SIGNOFF_FLAGS=--release`` rebuilt 1.0's layout for the
slot, the spare-cell base and the job-start ECO to the DEFs of runs 010,
016 and 017, gave SIGNOFF PASS with nothing open for both configurations,
and the project's own checks passed on both databases. ``make handoff
RELEASE=1.3`` then built the ECO's views with their checks, with a LEF
identical to 1.0's. The figures of the ECO's sign-off (runs 017 and 018)
are given in the following table, with the base's where the ECO keeps
them (run 016).

=======================================  ==============================================================================================  =======================================================================================================================================================================
Target                                   Specification                                                                                   Result (1.3, runs 016 to 018, commit 41356cc)
=======================================  ==============================================================================================  =======================================================================================================================================================================
Core clock, setup at SS (0.63 V, 100 C)  800 ps, 27 ps uncertainty, 5% OCV                                                               met, +10.3 ps (``func``, ``dout_ready`` load and pop); linear layer +11.6 ps
Core clock, hold at SS and FF            8 ps uncertainty                                                                                met, +12.5 ps (FF, ring inputs), +39.7 ps (SS)
Ring clock                               4.0 ns, asynchronous                                                                            met in ``func`` at every corner; ring node's ``ring_clk`` paths unchanged by the ECO (ring in +2037.7 ps, ring out +1996.7 ps setup at SS; ring in hold +12.5 ps at FF)
Scan shift                               10 ns                                                                                           met, setup +136.0 ps (SS), hold +12.5 ps (FF)
Port budgets                             din 445 ps, dout 355 ps, ring 1.8 ns, absolute                                                  met; ``din`` +57.8 ps, port-register skew 16.9 ps
Clock arrival                            mean ``clk`` arrival at the port registers within 10 ps of 1.0's                                333.2 ps SS, 188.0 ps FF against 341.9 and 186.9 (project's clock report); sign-off mean over the flip-flops 341.3 ps SS, 190.0 ps FF
Slot                                     outline, pins, pin order, macros and grid of 1.0; LEF identical                                 met (the base frozen against 1.0, the ECO against the base)
Spare cells                              RVT, 1 to 2% of the placed cells, no cell farther than 25 µm from a complete island             1,036 in 37 islands, 1.72%, farthest cell 23.14 µm; ties, dont_touch, flip-flop clocks and scan as specified
Metal-only ECO                           no cell added, removed, moved or resized; nets rerouted as the mapping gives                    0, 0, 0, 0; 56 nets rerouted, as the mapping gives; base layers, clock tree, ports, pins and outline unchanged
M7 reservation                           no signal shape on a reserved track                                                             9,773 M7 signal shapes checked, none on or beside a reserved track
Throughput                               at most 2,460 lane cycles per compression                                                       2,420 (605 cycles at LANES = 4)
Size                                     about 50,000 cells                                                                              50,080 in the patched synthesis, 60,252 placed with the spares; 51.7% final
Global routing                           no overflow                                                                                     not met: 200 gcell edges one track over the adjusted capacity in the base, each with free tracks; detailed route clean
Static IR drop                           at most 3% per rail, macros at 2.22 and 1.11 mW                                                 1.42% (estimate)
Vt mix, final netlist                    SLVT at most 35%, RVT at least 30%                                                              SLVT 1.4%, LVT 3.6%, RVT 95.0% (without the spares 1.4% and 94.9%)
Leakage at TT, 25 C (cells)              recorded for each database, spares apart                                                        base 30.7 µW closed, 16.1 µW recovered, ECO 16.1 µW, of which spares 0.11 µW; macros 773 µW (estimate)
Power, workload at TT                    recorded                                                                                        69.2 mW, 38.8 mW of it in the macros (estimate)
DRC, LVS                                 clean                                                                                           0 markers beyond the stock classes; LVS pass
Function                                 release 1.1's with the job start; bench, coverage, mutants, gate-level simulation, equivalence  all pass; lines 99.8%, branches 99.8%, mutants 29 of 30 and 18 of 20; 8 of 8 own mutants of the changed lines caught
Hand-off views                           stand alone; LEF identical to 1.0's                                                             every worst slack within 0.05 ps of the sign-off's; LEF identical to 1.0's (run 018)
=======================================  ==============================================================================================  =======================================================================================================================================================================

.. image:: ../runs/016_spare_islands.png

8 Release 1.2 (Withdrawn)
=========================

Release 1.2 is withdrawn because of the input port's fault (section 1).
Release 1.7 replaces it in the same slot.

The 1.25 GHz grade is release 1.1's RTL and testbench, synthesized with
``clk`` at 800 ps and laid out in a build of its own (``make
RELEASE=1.2``). It keeps 1.0's outline, macro placement, grid and M7
reservation, copies each pin from 1.0's recovered layout, and holds the
mean ``clk`` arrival within 10 ps of 1.0's, so either grade drops into
each of the accelerator's 24 slots. Its flow times cells as the sign-off
does (run 013), and every path group closed at 800 ps by synthesis,
sizing and Vt, with 1.4% SLVT after the leakage recovery and no RTL change
(run 014). Runs 014 and 015 give the figures in the following table.

=======================================  ===========================================================================  ====================================================================================================================
Target                                   Specification                                                                Result (1.2, 1.25 GHz)
=======================================  ===========================================================================  ====================================================================================================================
Core clock, setup at SS (0.63 V, 100 C)  800 ps, 27 ps uncertainty, 5% OCV                                            met, +13.1 ps (``func``, linear layer); every path group +13.1 ps or more
Core clock, hold at SS and FF            8 ps uncertainty                                                             met, +12.2 ps (FF, ring inputs), +38.1 ps (SS)
``dout_ready`` load and pop              met at 800 ps, unregistered                                                  +15.1 ps at SS, by implementation, no RTL change
Ring clock                               4.0 ns, asynchronous                                                         met in ``func`` at every corner
Scan shift                               10 ns                                                                        met, setup +149.1 ps (SS), hold +12.2 ps (FF)
Port budgets                             din 445 ps, dout 355 ps, ring 1.8 ns, absolute                               met; ``din`` +40.3 ps, port-register skew 15.4 ps (limit 40 ps)
Clock arrival                            mean ``clk`` arrival within 10 ps of 1.0's                                   sign-off mean 338.3 ps SS, 186.7 ps FF against 339.3 and 184.1; port registers +2.1 ps (SS), +5.0 ps (FF) from 1.0's
Slot                                     outline, pins, pin order, macros and grid of 1.0; LEF identical              met (frozen against 1.0, floorplan check); LEF identical to 1.0's
Throughput                               at most 2,460 lane cycles per compression                                    2,420 (605 cycles at LANES = 4)
Size                                     about 50,000 cells                                                           50,111 synthesized, 59,493 placed; 48.36% at the floorplan, 51.4% final
Global routing                           no overflow                                                                  not met: 207 gcell edges one track over the adjusted capacity, each with free tracks; detailed route clean
Static IR drop                           at most 3% per rail, macros at 2.22 and 1.11 mW                              1.42% (estimate)
Vt mix, final netlist                    SLVT at most 35%, RVT at least 30%                                           SLVT 1.4%, LVT 3.8%, RVT 94.8%
Leakage at TT, 25 C (cells)              recorded for each database                                                   32.4 µW closed, 15.9 µW recovered; macros 773 µW (estimate)
Power, workload at TT                    recorded                                                                     69.4 mW, 38.8 mW of it in the macros (estimate)
DRC, LVS                                 clean                                                                        0 markers beyond the stock classes; LVS pass
Function                                 release 1.1's; bench, coverage, mutants, gate-level simulation, equivalence  all pass; lines 99.8%, branches 99.8%, mutants 29 of 30 and 18 of 20
Hand-off views                           stand alone                                                                  every worst slack within 0.65 ps of the sign-off's; every port arc within its budget
=======================================  ===========================================================================  ====================================================================================================================

.. image:: layout_1250.png

9 Releases 1.0 and 1.1 (Withdrawn)
==================================

Releases 1.0 and 1.1 are withdrawn because of the input port's fault
(section 1). Release 1.7 replaces them in the same slot and serves
their 1.125 GHz rows.

Release 1.1 accepts a CONFIG write while RUN is 1 when its bits [3:0]
equal the size that CONFIG holds, so the ring controller can broadcast a
job's CONFIG to all 24 instances before it raises RUN on the idle ones.
Every other write under RUN, and every value outside 1 to 8, is still
rejected. The change was made as an ECO on the signed-off 1.0 database:
the RTL and test changes stand as patches in ``eco/broadcast/``, and
``flow/broadcast.tcl`` adds 10 RVT cells and removes 4 in the ring node,
with no cell moved and only the nets whose pins changed routed again, save
two neighbours (run 011). Its configuration gives SIGNOFF OPEN on that one
goal, listed in ``signoff/pending`` (47 nets rerouted against 45). Release
1.1's figures, with 1.0's where the ECO keeps them, are given in the
following table.

=======================================  ====================================================================  =================================================================================================================================================
Target                                   Specification                                                         Result (1.1)
=======================================  ====================================================================  =================================================================================================================================================
Core clock, setup at SS (0.63 V, 100 C)  889 ps, 27 ps uncertainty, 5% OCV                                     met, +9.6 ps (``func``, linear layer); lane loop stages +12.9 ps and more
Core clock, hold at SS and FF            8 ps uncertainty                                                      met, +11.9 ps (FF), +39.9 ps (SS)
Ring clock                               4.0 ns, asynchronous                                                  met in ``func`` at every corner; ring node +51.0 ps setup (SS), +24.6 ps hold (FF)
Scan shift                               10 ns                                                                 met, setup +189.9 ps (SS), hold +11.9 ps (FF)
Port budgets                             din 445 ps, dout 355 ps, ring 1.8 ns                                  met; port-register skew 8.4 ps (limit 44 ps)
Throughput                               at most 2,460 lane cycles per compression                             2,420 (605 cycles at LANES = 4)
Size                                     about 50,000 cells                                                    49,963 cells in the patched synthesis, 58,452 placed (fill and taps aside)
Outline                                  fixed at 31,175 µm² at most, aspect 1.59 to 1.61                      die 223.328 x 139.590 µm (31,174 µm², 1.600), 51.2% final
Pins                                     din and ring west, dout east                                          met (floorplan and hand-off checks); LEF identical to 1.0's
Layers                                   signals M1 to M7, power M8 and M9, one M7 track in three reserved     met (routing, floorplan and hand-off checks)
ECO                                      no cell moved, cells as the change needs, only changed nets rerouted  0 moved, 0 resized, 10 added, 4 removed; not met: 47 nets rerouted against 45 (41 changed, 4 removed, 2 neighbours), pending
Frozen against 1.0                       ports, pins, pin order, outline, clock tree                           unchanged
Global routing                           no overflow                                                           not met in 1.0: 257 gcell edges one track over the adjusted capacity, each with free tracks (run 008); detailed route clean
Static IR drop                           at most 3% per rail                                                   VDD 1.15%, VSS 1.28% (estimate)
Vt mix, final netlist                    SLVT at most 35%, RVT at least 30%                                    SLVT 0.9%, LVT 2.0%, RVT 97.1%
Leakage at TT, 25 C (cells)              recorded for each database                                            33.1 µW closed, 12.1 µW recovered, 12.1 µW after the ECO; macros 773 µW (estimate)
Power, workload at TT                    recorded                                                              62.5 mW, 35.0 mW of it in the macros (estimate)
DRC, LVS                                 clean                                                                 0 markers beyond the stock classes; LVS pass
Scan                                     full scan, 16 chains                                                  15 chains of 779 or 780 flops on clk, 1 of 134 on ring_clk, each shifted through the routed netlist
Function                                 bench, coverage, mutants, gate-level simulation, equivalence          all pass; lines 99.8%, branches 99.8%, mutants 29 of 30 and 18 of 20, the changed line among them; 7 of 7 own mutants of the changed lines caught
Hand-off views                           stand alone                                                           the views' own timing matches the sign-off's worst slack within 1.5 ps; every port arc within its budget
=======================================  ====================================================================  =================================================================================================================================================

.. image:: layout.png
