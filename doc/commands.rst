==========================
Corregidor-MHE Commands
==========================

1 Design
========

Corregidor-MHE (``corregidor_mhe``) is one flat ASAP7 block with six SRAM
macros. The Makefile at the top of the repository builds it from the RTL
to a routed and recovered layout, signs it off and writes its hand-off
views. It runs the stages of OpenROAD-flow-scripts with the project's own
hooks, one stage at a time, and writes every generated file under
``build/``. ``RELEASE`` selects the release whose database the stages,
checks and views take, and is 1.1 when it is not given. Each release is
built as given in the following table.

========  ===============  =====================  =======================  ==============================================
Release   Database         Build folder           Sources                  Sign-off configuration
========  ===============  =====================  =======================  ==============================================
1.0       ``8_recover``    ``build/flow``         the checkout             ``signoff/corregidor_mhe.toml``
1.1       ``9_broadcast``  ``build/flow``         ``build/broadcast/src``  ``signoff/corregidor_mhe_broadcast.toml``
1.2       ``8_recover``    ``build/grade1250``    ``build/broadcast/src``  ``signoff/corregidor_mhe_1250.toml``
1.3       ``9_jobstart``   ``build/spares1250``   ``build/jobstart/src``   ``signoff/corregidor_mhe_1250_jobstart.toml``
1.3 base  ``8_recover``    ``build/spares1250``   ``build/broadcast/src``  ``signoff/corregidor_mhe_1250_spares.toml``
1.4       ``8_recover``    ``build/power1250``    ``build/power/src``      ``signoff/corregidor_mhe_1250_power.toml``
1.5       ``8_recover``    ``build/compact``      ``build/power/src``      ``signoff/corregidor_mhe_compact.toml``
1.6       ``8_recover``    ``build/compact1333``  ``build/din_ready/src``  ``signoff/corregidor_mhe_compact_1333.toml``
1.7       ``8_recover``    ``build/ready1250``    ``build/din_ready/src``  ``signoff/corregidor_mhe_1250_ready.toml``
========  ===============  =====================  =======================  ==============================================

Releases 1.6 and 1.7 are delivered (``DELIVERED`` in the Makefile), and
releases 1.0 to 1.5 are withdrawn but still build, because later releases
take their pins, outline and ports from them.

A release after 1.0 takes its sources from a copy of the checkout with the
patches of ``eco/`` applied, which make builds and keeps in step by
content. The 1.25 GHz grade (releases 1.2 to 1.4) copies its outline, pins
and macros from release 1.0's recovered layout, which make builds first.
Release 1.5 lays release 1.4's netlist out in the compact slot and moves
release 1.0's pins into it as one group an edge. Release 1.6
synthesizes release 1.4's function again at 750 ps and lays it out in
release 1.5's slot, whose DEF make builds first. Release 1.7
synthesizes release 1.6's RTL at 800 ps and lays it out as release 1.4,
with the clock tree's sink clusters held to 24 registers. ``make RELEASE=R`` with
no target builds the release's layout (``release-layout``).
The constraints take the period of ``clk`` from ``CLK_PERIOD_PS``, which
the flow and sign-off of the 1.25 GHz grade set to 800 ps and those of
the 1.333 GHz grade to 750 ps.

The variables that a command line can set are listed in the following
table.

=================  =====================================================
Variable           Effect
=================  =====================================================
``RELEASE``        release 1.0 to 1.7 (default 1.1)
``LAYOUT``         ``8_recover`` with ``RELEASE=1.3`` takes the
                   spare-cell base instead of the job-start ECO
``THREADS``        threads of each tool session (default 8)
``FLOW_HOME``      the flow folder of OpenROAD-flow-scripts (default
                   ``/opt/orfs/flow``)
``SIGNOFF_FLAGS``  flags for every sign-off run of ``make signoff``,
                   such as ``--release``
``IDLE_START``     ``random:SEED`` starts the idle power simulation from
                   a random two-state state instead of X
``BUILD``          with ``RELEASE=1.5`` and ``DIE_AREA``, ``CORE_AREA``
                   and ``PLACE_DENSITY``, an outline trial in a folder of
                   its own (run 028); with ``RELEASE=1.6`` a trial of the
                   grade (run 031)
=================  =====================================================

2 Checks of Every Landing
=========================

CI runs ``.ci/run`` on every landing. It installs the packages that it
uses, stops when a tool of the machine is missing, and calls ``make ci``
with four checks at a time (``make -j 4 ci``). ``make ci`` is the test
command of CI, and its parts are listed in the following table.

==================================  ====================================================
Target                              What it does
==================================  ====================================================
``ci``                              every target below
``test-model``                      the reference model's tests, and the round
                                    constants and test vectors checked against their
                                    generators
``test-units``                      the unit tests of the lanes, the linear layer, the
                                    sequencer, the ring node and the digest ports
                                    (``test-unit-lane``, ``test-unit-linear``,
                                    ``test-unit-sequencer``, ``test-unit-ring``,
                                    ``test-unit-io``), and the ring node's on the
                                    patches of releases 1.1 and 1.3
                                    (``test-unit-ring-broadcast``,
                                    ``test-unit-ring-jobstart``)
``function``                        the sign-off's lock, design, bench and mutant
                                    checks of release 1.0 at RTL, its lock, design and
                                    bench checks of release 1.6, and its lock and
                                    design checks of release 1.7, which has release
                                    1.6's design description, and of the withdrawn
                                    releases' configurations
``xcheck``                          the four-state simulation, in which no control
                                    output may be unknown after reset
``ci-base``                         ``ci-place`` and ``equivalence`` of release 1.0
``ci-place``                        synthesis to global placement, with
                                    ``place-checks``, ``check-floorplan``,
                                    ``test-check-floorplan`` and ``early``
``place-checks``                    the placed design held to the flow's constraints
                                    (every query matches an object, no unconstrained
                                    endpoint), the macros' legality and the supplies
``check-floorplan``                 the floorplan and scan targets: utilization,
                                    outline, macro orientation, order and halos, pin
                                    sides, routing layers, reserved M7 tracks and scan
                                    chains, and in the 1.25 GHz grade the outline,
                                    macros and pins against release 1.0's slot
``test-check-floorplan``            the floorplan check refusing wrong settings, a
                                    moved outline, a macro turned the wrong way, and in
                                    the grade a pin and a macro out of the slot
``early``                           ``signoff run --early`` on the placed DEF
``equivalence``                     the placed netlist proved equal to the RTL, with
                                    ``scan_en`` held at 0
``ci-delivered``                    ``ci-place`` and ``equivalence`` of each delivered
                                    release, 1.6 and 1.7, side by side with
                                    ``CI_STAGE=place``
``ready-units``                     the unit tests of the mended copy of releases 1.6
                                    and 1.7
``ready-closing``                   the bench's ``closing_leaf`` test on that copy, in
                                    the simulator and in Verilator at 750 ps (800 ps
                                    with ``RELEASE=1.7``)
``ready-closing-test``              the closing-leaf unit rounds and ``closing_leaf``
                                    failing on release 1.4's port without the mend
==================================  ====================================================

The floorplan check reads the placed database of global placement for
release 1.0 and the release's whole final database for the others, since
those are the layouts that the top level takes, and the placed database
for any release with ``CI_STAGE=place``. ``make ci`` builds release 1.0's
recovered layout once, after its placement checks, because the floorplans
of releases 1.6 and 1.7 take its pins. ``early`` takes each release's own
sign-off configuration, and the base's for the ECOs of releases 1.1 and
1.3, and builds the design description that the configuration names.

CI runs the bench on release 1.0's RTL and on the mended RTL of releases
1.6 and 1.7. The withdrawn releases' configurations get the lock and
design checks only.
The flow's own
Makefile runs one job at a time even under ``make -j``, since CI's ``make
-j 4 ci`` had let it copy a placement database before it was written
(commit 3ac1a96). CI passed from a clean clone of commit 7cb62fe with an
empty HOME in 13 minutes on an otherwise idle machine, and in 14 minutes
at commit ec3ad62 beside two release runs. With the compact slot's checks
it passed from a clean clone of commit 01db6e3 with an empty HOME in 13
minutes 9 seconds on an otherwise idle machine (run 030).

3 Layout
========

Each stage target builds one stage of the layout from the database of the
stage before, for the release that ``RELEASE`` names. The targets are
listed in the following table.

==================================  ====================================================
Target                              What it does
==================================  ====================================================
``synth``                           synthesis of the release's RTL, read into the flow
``floorplan``                       outline, macros, blockages, pins and power grid,
                                    with every flip-flop swapped to its scan twin
``place``                           global placement with the port registers beside
                                    their pins and the scan chains stitched, then
                                    detailed placement
``cts``                             clock tree and its repair
``grt``                             global routing
``route``                           detailed routing and fill
``final``                           the finished database and its GDS
``eco``                             the timing ECO stage on the routed database
``recover``                         the leakage recovery, which gives the database
                                    that is signed off (``8_recover``) and its GDS
``broadcast``                       release 1.1: the patches of ``eco/broadcast/``
                                    applied to a copy, its synthesis, the derived cell
                                    changes and the CONFIG broadcast ECO on the
                                    recovered 1.0 database
``jobstart``                        release 1.3, with ``RELEASE=1.3``: the spare-cell
                                    base in ``build/spares1250``, then the job-start
                                    change derived, mapped onto its spares, routed
                                    with every other wire held and spliced into the
                                    base's DEF
``release-layout``                  the release's final database as DEF and GDS, with
                                    the patched design descriptions that its sign-off
                                    reads
==================================  ====================================================

``make recover`` rebuilds the 1.0 database with its DEF identical to run
010's, and ``signoff run signoff/corregidor_mhe.toml`` signs it off.
``make broadcast`` rebuilds the ECO's DEF identical to run 011's. ``make
recover RELEASE=1.2`` builds the grade, ``make recover RELEASE=1.3`` the
spare-cell base alone, ``make jobstart RELEASE=1.3`` the base and the ECO
on it, ``make recover RELEASE=1.4`` the power base and ``make recover
RELEASE=1.5`` the compact slot's layout, ``make recover RELEASE=1.6``
the 1.333 GHz grade's and ``make recover RELEASE=1.7`` the mended power
base. Each is signed off by the
configuration of section 1.

4 Sign-off
==========

``make signoff`` builds the delivered releases, 1.6 and 1.7, from a clean
checkout to their databases, with the withdrawn releases' databases that
they take their slot from, and then runs on each the whole sign-off and
the project's own checks. It takes some hours. Each part runs even where
an earlier one fails, and the target fails if any did. The ways to
call it are listed in the following table.

==========================================  ============================================
Command                                     What it does
==========================================  ============================================
``make signoff``                            releases 1.6 and 1.7, as above
``make signoff RELEASE=1.3``                release 1.3 alone: the slot DEF of 1.0, the
                                            base and the ECO, both configurations and
                                            their own checks
``make signoff RELEASE=1.4``                release 1.4 alone: the power base, its
                                            sign-off and own checks
``make signoff RELEASE=1.5``                release 1.5 alone: the slot DEF of 1.0, the
                                            compact layout, its sign-off and own checks
``make signoff RELEASE=1.6``                release 1.6 alone: the DEFs of 1.0 and 1.5,
                                            the grade's layout, its sign-off and own checks
``make signoff RELEASE=1.7``                release 1.7 alone: the slot DEF of 1.0, the
                                            mended base, its sign-off and own checks
``make signoff SIGNOFF_FLAGS=--release``    a release run, in which an open item of
                                            ``signoff/pending`` counts as a failure
``signoff run signoff/NAME.toml``           the sign-off of one configuration on a
                                            database that is already built
==========================================  ============================================

5 Own Checks
============

``make own-checks`` runs the project's own checks of the release that
``RELEASE`` names, on its final database (release 1.1 by default). Every
release has the checks of the following table.

==================================  ====================================================
Target                              What it does
==================================  ====================================================
``check-floorplan``                 the floorplan and scan targets (section 2)
``vt-report``                       the Vt mix and leakage at TT, 25 C, of the closed
                                    and the recovered database, or of the recovered
                                    database and the ECO's, with the recovered and the
                                    ECO's held to SLVT at most 35% and RVT at least 30%
``clock-report``                    clock tree figures at SS and FF in both modes
``clock-report-test``               the clock report refusing a clock that the
                                    constraints do not define
``path-groups``                     the worst slack by path group in both modes at SS
                                    and FF, on the sign-off's extraction and the
                                    flow's, with the worst paths in parts
``path-groups-test``                the path-group check refusing an empty group,
                                    unclaimed endpoints, other timing, a missing
                                    breakdown and a path whose parts miss its slack
``scan-sim``                        the scan shift simulation through every chain of
                                    the final netlist
``scan-sim-test``                   the scan check refusing a wrong chain length
``xcheck``                          the four-state simulation of section 2
==================================  ====================================================

Each release adds the checks of the following table.

=========  =================================================================================
Release    Further checks
=========  =================================================================================
1.1        ``broadcast-changes-test``, ``broadcast-mutants``, ``broadcast-mutants-test``
1.2        ``clock-arrival``, ``clock-arrival-test``
1.3        ``clock-arrival``, ``clock-arrival-test``, ``spare-check``, ``spare-check-test``,
           and on the ECO ``jobstart-changes-test``, ``jobstart-route-test``,
           ``jobstart-mutants``, ``jobstart-mutants-test``
1.4        ``clock-arrival``, ``clock-arrival-test``, ``spare-check``, ``spare-check-test``,
           ``idle-power``, ``idle-power-test``, ``power-mutants``, ``power-mutants-test``,
           ``power-lockstep``, ``power-lockstep-test``, ``power-lockstep-linear``,
           ``power-units``, ``power-survivors``, ``power-survivors-test``
1.5        ``clock-arrival``, ``clock-arrival-test``, ``spare-check``, ``spare-check-test``,
           ``idle-power``, ``idle-power-test``, ``power-mutants``, ``power-mutants-test``,
           ``reserved-tracks``, ``reserved-tracks-test``, ``supply-points``,
           ``supply-points-test``, ``congestion-regions``, ``congestion-regions-test``,
           ``area-classes``, ``area-classes-test``, ``group-worst-test``, ``unit-areas``,
           ``unit-areas-test``
1.6        those of 1.5, and ``ir-rails``, ``ir-rails-test``, ``ready-units``,
           ``ready-closing``, ``ready-closing-test``
1.7        ``clock-arrival``, ``clock-arrival-test``, ``spare-check``, ``spare-check-test``,
           ``idle-power``, ``idle-power-test``, ``power-mutants``, ``power-mutants-test``,
           ``ready-units``, ``ready-closing``, ``ready-closing-test``
=========  =================================================================================

``make own-checks RELEASE=1.3 LAYOUT=8_recover`` checks the spare-cell
base instead of the ECO's database. The release checks are given in the
following table, and those of release 1.4 in section 7.

==================================  ====================================================
Target                              What it does
==================================  ====================================================
``clock-arrival``                   the grade's mean ``clk`` arrival at the flip-flops
                                    and port registers against 1.0's, within 10 ps at
                                    SS and FF; in release 1.5 no later than release
                                    1.4's, with the port registers spread at most
                                    16.7 ps at SS; in release 1.6 the port registers
                                    within 10 ps of release 1.5's, spread at most
                                    16.7 ps at SS and FF, and each port group's slack
                                    in the row positive
``clock-arrival-test``              the arrival check refusing means moved 1 ps past
                                    the tolerance, a report without one and, in
                                    releases 1.5 and 1.6, a spread 0.1 ps too wide;
                                    in release 1.6 also ``din`` 0.1 ps below the
                                    shift and a table without ``din_ready``
``ir-rails``                        each rail's static drop in the sign-off's report
                                    held to release 1.5's (VDD 1.4374%, VSS 1.3719%),
                                    with the block current by rail
``ir-rails-test``                   the rail check refusing a VSS drop over its limit,
                                    a report without VDD and no report
``reserved-tracks``                 no M7 shape of the final DEF on or beside a
                                    reserved track
``reserved-tracks-test``            the track check refusing an M7 wire moved onto a
                                    reserved track
``supply-points``                   the compact slot's sign-off supply points equal to
                                    those that ``scripts/supply_points.py`` writes for
                                    its die
``supply-points-test``              the generator giving the 1.0 slot's points and
                                    refusing them for a lower die
``congestion-regions``              the global route step's database routed again,
                                    with the edges over the adjusted capacity by layer
                                    and the gcells by region
``congestion-regions-test``         the count refusing a layer table with a row cut
                                    short
``area-classes``                    the cell area of the final layout by class:
                                    synthesized logic, repair and hold, clock tree, tap
                                    cells and spares, with fill and macros apart
``area-classes-test``               the area check refusing a cell of no class, an
                                    unknown master, a lost component and a missing
                                    netlist
``unit-areas``                      the cell area by unit and region and the free area
                                    of each region, the density budget of the
                                    specification's section 13.3
``unit-areas-test``                 the count refusing a master that no LEF holds
``group-worst-test``                the table of worst groups refusing a session with a
                                    line cut short
``outline-trial``                   with a trial's command line, its slack by path
                                    group on the global route's estimate and its overflow
                                    by layer and region (run 028)
``spare-check``                     the spare islands of releases 1.3 and 1.4: mix,
                                    share, spread, ties, ``dont_touch``, clocks and
                                    scan, and on the ECO the spares that it uses
``spare-check-test``                the spare check refusing a moved spare, an input
                                    tied in another island and a gate without
                                    ``dont_touch``
``broadcast-sources``               the patched copy of release 1.1 and its design
                                    description
``broadcast-synth``                 the synthesis of the patched copy, which gives the
                                    change's logic and the netlist for equivalence
``broadcast-changes-test``          the derivation refusing a synthesis that changes
                                    no register
``broadcast-mutants``               the mutants of the lines that 1.1 changed, each of
                                    which must fail a run that tests CONFIG
``broadcast-mutants-test``          the mutant check reporting a mutant that changes
                                    nothing as a survivor
``jobstart-sources``                the patched copy of release 1.3 and its design
                                    description
``jobstart-synth``                  the synthesis of that copy at 800 ps
``jobstart-changes``                the cell changes of the job start, derived from the
                                    base's recovered netlist
``jobstart-map``                    the derived cells mapped onto the islands' masters
                                    and onto the nearest free spares
``jobstart-changes-test``           the derivation refusing the base's own synthesis
``jobstart-route-test``             the track check refusing an M7 wire on a reserved
                                    track, and the splice a held via that moved
``jobstart-mutants``                the mutants of the lines that 1.3 changed
``jobstart-mutants-test``           the mutant check reporting a mutant that changes
                                    nothing as a survivor
==================================  ====================================================

6 Hand-off Views
================

``make handoff`` writes the views of release 1.1 into
``build/handoff/1.1/``, and ``RELEASE=R`` those of the other releases into
``build/handoff/R/``. With
``RELEASE=1.3 LAYOUT=8_recover`` it writes the base's into
``build/handoff/1.3-base/``. With ``RELEASE=1.6`` it also builds release
1.5's LEF and holds the grade's LEF equal to it byte for byte, and with
``RELEASE=1.7`` release 1.0's. The targets are listed in the following
table.

==================================  ====================================================
Target                              What it does
==================================  ====================================================
``handoff``                         GDS, LEF, SS and FF Liberty, netlist, SPEF, SDC
                                    and the Vt report, with the views' check and their
                                    timing against the sign-off
``handoff-timing``                  the hand-off netlist, SPEF and SDC timed in a fresh
                                    session, within 5 ps of the sign-off's worst setup
                                    and hold slack at SS and FF in both modes
``handoff-timing-test``             the timing check refusing a ``clk`` of the other
                                    grade's period
``handoff-check-test``              the view check refusing edited views, a LEF pin off
                                    the placed layout's, unreadable or missing views
                                    and a folder without the SPEF
==================================  ====================================================

7 Power and Timing of Release 1.4
=================================

The measurements take the release that ``RELEASE`` names, and the checks
of release 1.4 take its patched copy. Both are listed in the following
table.

==================================  ====================================================
Target                              What it does
==================================  ====================================================
``power-sources``                   the patched copy of release 1.4 and its design
                                    description
``idle-power``                      idle power in both states (RUN at 1 and at 0) of
                                    the final netlist, for release 1.4 held to half of
                                    release 1.3's
``idle-power-test``                 the measurement refusing a leaf in the window, an
                                    unknown start, an instance missing from the dump,
                                    stopped clocks and a figure over its limit
``power-measure``                   the workload's power by unit, clock tree, gate and
                                    flip-flop, from the sign-off's folder
``power-measure-test``              the breakdown refusing a cut instance table and a
                                    gate without activity
``shift-power``                     a vectorless estimate of scan shift power at
                                    100 MHz on the final netlist
``port-leaf-target``                the port registers' mean ``clk`` arrival on the
                                    final database as the port-leaf ECO measures it,
                                    SS late and FF early with both corners loaded
``joint-inputs``                    the worst slack with the layout tool's delay for
                                    inputs that switch together, on and off
``joint-inputs-paths``              each path group's worst ``func`` setup path at SS
                                    with that delay, and the arcs that take it
``joint-inputs-paths-test``         the comparer refusing a report row cut short and a
                                    group without a path
``power-mutants``                   each gate's enable held open, as a mutant that the
                                    idle-gate check must catch, on the release's own
                                    copy (release 1.6's for 1.6)
``power-mutants-test``              the mutant check reporting a mutant that changes
                                    nothing as a survivor
``power-lockstep``                  release 1.4's RTL against release 1.3's in
                                    lockstep over every run of the bench
``power-lockstep-test``             the comparison refusing a gate that closes a cycle
                                    early and too few common signals
``power-lockstep-linear``           the two linear layers side by side in the layer's
                                    own unit test
``power-units``                     the unit tests of release 1.4's copy
``power-survivors``                 the six mutant survivors of release 1.4, each
                                    caught by a test or proven to change nothing
``power-survivors-test``            the survivor check refusing a change without
                                    effect, a change that does not compile and the
                                    proof of survivor 100
==================================  ====================================================

8 Pictures
==========

The pictures are written by the targets of the following table.

==================================  ====================================================
Target                              What it does
==================================  ====================================================
``image``                           a picture of the global placement in the build
                                    folder
``layout-image``                    the picture of release 1.1's layout
                                    (``doc/layout.png``), or with ``RELEASE=1.2`` of
                                    the grade (``doc/layout_1250.png``) and with
                                    ``RELEASE=1.4`` of the power base
                                    (``doc/layout_power.png``) and with
                                    ``RELEASE=1.5`` of the compact slot
                                    (``doc/layout_compact.png``, the README's)
``broadcast-picture``               the cells of the 1.1 ECO
                                    (``runs/011_broadcast_cells.png``)
``spare-picture``                   the spare islands of the 1.3 base
                                    (``runs/016_spare_islands.png``)
``jobstart-picture``                the spares that the job start uses
                                    (``runs/017_jobstart_cells.png``)
==================================  ====================================================

9 Checkout
==========

The remaining targets are listed in the following table.

==================================  ====================================================
Target                              What it does
==================================  ====================================================
``checkout-dates``                  dates each file by its last commit, so that a build
                                    folder kept from an earlier checkout is reused
                                    where its inputs did not change
``clean``                           removes the release's build folder, its hand-off
                                    folder and the patched copies
==================================  ====================================================

10 Repository
=============

The documents and the other folders of the repository are listed in the
following table.

==========================  ====================================================
Path                        Contents
==========================  ====================================================
``doc/plan.rst``            the specification: function, lanes, memories, clocks,
                            resets, floorplan, budgets, the 1.25 GHz grade, spare
                            cells and the clock gating of release 1.4
``doc/releases.rst``        each release's targets and results, with their
                            pictures
``doc/interface.rst``       ports, ring registers and what is seen at them
``doc/design_review.rst``   the review of the plan and the test or run that
                            covers each finding
``doc/integration.rst``     integration notes for the top level: views, pins,
                            power, clocks, resets, budgets, ring, scan and the
                            1.25 GHz grade
``eco/broadcast/``          the RTL, testbench and unit-test changes of release
                            1.1, as patches
``eco/job_start/``          the RTL, testbench and unit-test changes of release
                            1.3, as patches applied after those of 1.1
``eco/power/``              the clock gates of release 1.4 with their testbench
                            and unit-test changes, applied after those of 1.3
``runs/``                   the table of runs and a record of each run that
                            decided something
``model/``                  the reference model, the round-constant generator and
                            the vector writer
``tools/``                  every file that names the team's synthesis, layout,
                            simulation and equivalence tools, and their versions
==========================  ====================================================
