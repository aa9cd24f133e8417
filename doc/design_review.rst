============================
Corregidor-MHE Design Review
============================

1 Result
========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. They worked concrete cases through it and
reported only faults that they could show, each with its failing case. The
arithmetic, the context size, the outline, the west pin count and the IR
drop estimate were recomputed and held. The plan was changed for every
finding, and a second review of the changed plan found cases C1 to C3. The table below keeps the result in the terms of the Corregidor-MHE
Hash Engine Specification. Bench runs are named by the testbench's
``+test=NAME`` argument.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 34, 7, 33, 22

   R1, "A lane whose clock gate is closed when a reset begins sees no edge during it. Its chain
   counters and loop valid bits keep power-up values, and a stale operation overwrites slot 0, so
   the root is wrong.", high, "Every clock-gate enable is ORed with the reset. The minimum reset
   covers the synchronizer, the port and core reset stages, the distribution registers, the gate
   latch and the 8-stage loop.", "``reset_sweep`` from a random start state at the minimum length,
   and the four-state simulation after reset (tools/ script)"
   R2, "``rst_n`` falls just before an edge with ``din_valid`` and ``din_ready`` high. The sender
   counts a leaf that the core drops, ``dout_valid`` offers a root from a core in reset, and a ring
   word at reset deassertion is dropped without notice.", medium, "``din_ready`` and ``dout_valid``
   drop from clk registers before the logic behind them is reset (C2). The first ring word is
   accepted at the 3rd ``ring_clk`` edge after ``ring_rst_n`` rises, and words reaching a node in
   reset are specified as lost.", "``core_reset`` and ``ring_reset``, each reset alone in
   mid-traffic with an access in the first cycle after it"
   R3, "With ``dout_ready`` registered, a root is offered again after it was taken, or the output
   register advances on a stale ready and a root is lost.", high, "``dout_ready`` drives the load
   of the output register and the queue pop directly. Only ``din_ready`` is
   registered.", "``backpressure``, every root counted exactly once, and the port-timing check of
   ``dout_ready`` at sign-off"
   R4, "Loop stage 8 cannot form x − 31u − c mod p in one cycle. Its chain is about 1,250 ps at SS
   against about 700 ps, and a ninth stage breaks the loop and the throughput goal.", high, "Stage
   7 forms the positive sum w beside u − p. Stage 8 folds w with a 64-entry table and picks one of
   three subtractions. As built, stage 6 forms w, stage 7 adds the table entry and stage 8 picks the
   subtraction.", "placed timing run at SS (runs/), then sign-off setup; run 009 times each loop
   stage at SS (+12.9 ps and more)"
   R5, "A core reset clears the Gray-coded SUBTREES, so several bits change at once and the ring
   can read a count the core never held.", medium, "SUBTREES is cleared only by the ring reset,
   through its own synchronizer into clk.", "``core_reset`` with STATUS read before and after"
   R6, "BUSY and SUBTREES cross in separate synchronizers, so a read can return BUSY = 0 with
   SUBTREES one short.", medium, "BUSY stays 1 for 16 clk cycles after SUBTREES last
   stepped.", "``status_poll``, STATUS read in every ring cycle around the last root"
   R7, "With two subtrees in flight, 2-leaf subtrees keep two hash slots busy and take about six
   times the nominal cycles per compression, and 32-leaf subtrees 17% more.", medium, "The unit in
   flight is a fill of one leaf bank holding 256/N subtrees, with level addresses {fill slot, node
   index}.", "``small`` for 2 and 32 leaves (recorded), ``workload`` for 256 leaves (held to the
   goal)"
   R8, "If a subtree left flight when its root was computed, a 256-leaf fill followed by two small
   ones gives the third the first one's fill slot. Its level entries are overwritten and the output
   deadlocks.", medium, "A fill stays in flight until its last root has left on
   ``dout``.", "``drain`` (256 leaves, then 4 and 4, with ``dout_ready`` held low across the
   first root)"
   C1, "A complete subtree never issues while its leaf bank is only partly filled, so its root
   waits for input that may never come.", high, "Level-1 nodes issue as soon as their two leaves
   are written.", "``drain``"
   C2, "The asynchronous assertion of a reset reaches running neighbours inside their setup
   window.", medium, "Resets are synchronized on assertion too. ``din_ready`` and ``dout_valid``
   drop from clk registers, the logic behind them resets one cycle later, and the minimum reset is
   16 clk cycles.", "``core_reset``, ``reset_sweep``, and the port timing of ``din_ready`` and
   ``dout_valid`` at sign-off (no untimed path from ``rst_n`` to a port)"
   C3, "A size change during a partly loaded subtree puts two sizes into one fill.", high, "The
   fall of RUN is remembered until the next subtree boundary and closes the fill there. A new size
   applies only from the next fill.", "``sizes``"

2 Speed Grade at 1.25 GHz
=========================

Section 10 of the Corregidor-MHE Hash Engine Specification and the
grade's limits were reviewed against the budgets of the released block
before the grade was built. The table lists the findings and the run or
test that covers each. A third finding, on the reading of the locked
pending list, was rejected by a test of the lock and changed nothing.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 34, 7, 33, 22

   S1, "``dout_ready`` is not registered (R3) and drives the output register's load enable and the
   queue pop, 388 endpoints. At +17.8 ps at 889 ps with the 355 ps input delay held, it starts at
   about −71 ps at 800 ps.", high, "``dout_ready`` is a path class of its own (specification,
   section 10.3): SLVT on its fan-out and enable logic, the output queue beside the east pins, and
   as fallback an RTL change that keeps R3.", "``make path-groups RELEASE=1.2``, row ``dout_ready
   load, pop`` at 800 ps (run 014); ``backpressure`` and ``drain`` in the sign-off's bench on the
   same RTL"
   S2, "The top level balances its fabric to the block's mean ``clk`` arrival (339.3 ps at SS,
   184.1 ps at FF). A new tree 30 to 40 ps away passes the block's sign-off but fails ``din`` setup
   or hold in the slot.", medium, "The grade holds its mean arrival at the flip-flops and at the
   port registers within 10 ps of 1.0's at SS and FF (specification, section 10.5).", "``make
   clock-arrival RELEASE=1.2`` and its self-test, on the clock reports of runs 013 and 014"

3 Spare Cells and Metal-Only ECO
================================

Section 11 of the Corregidor-MHE Hash Engine Specification and the
job-start change of its section 7.6 were reviewed once before work, for
failures at limits, errors and mode changes, with the requirements and the
project as built. The specification was changed for each finding below.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 34, 7, 33, 22

   E1, "A job with 16-leaf subtrees has an out-of-range leaf in its last subtree, and the
   controller writes RUN = 0, CONFIG = 2, RUN = 1 inside that subtree, as the interface allows.
   The raise clears the error before it was read. An error also reaches STATUS some ring cycles
   after its leaf, so the error of a leaf taken just before the raise is cleared or kept at
   random.", high, "The raise clears the bits as they stand in its ring cycle. The Interface
   Specification, section 3.6, gives the window in ``ring_clk`` edges, the controller reads
   STATUS at least 8 ``ring_clk`` cycles after a job's last leaf, and the testbench takes errors
   inside the window as order-free.", "``job_start``, raises swept across the window with errors
   before, inside and after it, and the ring node unit test"
   E2, "An instance that keeps RUN at 1 across jobs (the broadcast of release 1.1) or restarts
   after a core reset alone sees no raise, so it reports the earlier job's errors.", medium, "Only
   an idle instance can start without a STATUS write. A job without a raise still needs a write
   of 1 to STATUS bits [18:17]. CONFIG_ERROR is not cleared, so that a CONFIG write rejected before the
   raise stays visible.", "``job_start``, writes of 1 to CONTROL while RUN is 1, a core reset
   alone, and a rejected CONFIG write in the ring cycle before a raise"
   E3, "The ring node's island had its spare flip-flops on ``clk``, while every ring node
   register is on ``ring_clk``. A ring change that used one would make an unsynchronized
   crossing that metal cannot repair.", medium, "Each spare flip-flop is a sink of an ungated
   branch of the clock of the logic beside it, ``ring_clk`` in the ring node's island
   (specification, section 11.4).", "``make spare-check RELEASE=1.3``, each spare flip-flop's
   clock traced to its port"
   E4, "The scan swap turns every flip-flop into a scan cell, and the scan check fails on a scan
   cell outside a chain, so a spare of the design's flip-flop type fails the base and the
   ECO.", medium, "Spare flip-flops are non-scan DFFHQNx1 cells with D tied low, outside the 16
   chains. One brought into use is a non-scan register, and its record says so.", "``make
   check-floorplan RELEASE=1.3`` (scan chains) and the scan section of ``make spare-check``"
   E5, "The held-wire route works from a DEF, and the base's signed-off DEF has no M7
   obstructions. A changed net that detours can take a reserved M7 track, which no check reads
   for signal wires.", medium, "The ECO's route applies the M7 reservation again, and its result
   is checked for signal shapes on or beside a reserved track.",
   "``scripts/check_reserved_tracks.py`` in the ECO stage, and its self-test ``make
   jobstart-route-test``"

Smaller points went into the specification without a finding. The
rerouted-net goal counts tie nets and the nets of freed cells, the ECO lifts
dont_touch on the spares that it uses and on their tie nets, and a spare
flip-flop that needs a reset takes a spare gate with the synchronized reset.

4 Power Recovery
================

Section 12 of the Corregidor-MHE Hash Engine Specification was reviewed
once before work, with release 1.3's power breakdown (run 019), for
failures of timing, function, verification and measurement. The
specification was changed for each finding below.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 34, 7, 33, 22

   P1, "Every gate rises toward the root as its enable timing allows. The lane loop's slot
   select reads registers under the slot gates into operand registers under the lane gate. With
   5% OCV, moving their clock split from about 220 ps to 85 ps costs about 14 ps of common-path
   credit at SS and 7 ps at FF, more than the grade's setup and hold margins.", high, "Only the
   coarse gates rise. Registers that exchange data in every cycle keep their split no higher
   than in release 1.3: the slot gates hang below their lane gate, the linear layer's gates share
   one branch, and the digest input register stays on the branch of the stage behind it. Hold
   repair is budgeted at each coarse gate's boundary.", "``make path-groups RELEASE=1.4``
   against release 1.3's (run 022), and the flow's slack after the clock tree"
   P2, "A mutant that forces a gate enable to 1 changes no function, so it survives the bench,
   and the netlist's idle figure cannot run for each mutant.", high, "The RTL asserts that every
   gate is closed once the core has idled for 32 cycles with RUN at 1 or 0, and the release's
   bench ends every run in both states. The specification lists the gates open by design in each
   state (none).", "``make power-mutants``: each of the 32 enable lines held open fails both
   runs, and ``power-mutants-test`` reports a change without logic as a survivor"
   P3, "The idle window began after the last gate closed. With RUN at 1 some gates stay open by
   design, so the window never starts in the usual idle state, and the start depended on the
   design under test.", medium, "Each window starts 1,000 clk cycles after the last root leaves
   at ``dout`` and lasts 2,000 cycles, the same for releases 1.3 and 1.4.", "``make idle-power``
   on both databases (runs 019 and 022), and ``make idle-power-test``"
   P4, "Throughput was held at 2,420 lane cycles a compression in words only, while the locked
   goal allows 2,460. A build that runs 1.65% slower reads up to 1.6% lower power for the same
   work.", medium, "Release 1.4's configuration carries its own goal of at most 2,420.",
   "the goal ``release_lane_cycles_per_compression`` in
   ``signoff/corregidor_mhe_1250_power.toml``"

Smaller points went into the specification without a finding. The clock
arrival is held at SS and at FF and the port-register spread is reported,
the workload target rests on release 1.3's breakdown, the spare
flip-flops' ungated tree is counted in the idle figure, a spare flip-flop
used beside gated logic times across a split near the root, and glitch
power is not counted by the sign-off.

5 Compact Slot
==============

The compact slot of release 1.5 (section 13 of the Corregidor-MHE Hash
Engine Specification) was reviewed once before work, against the
budgets, with the requirements, the locked limits of the slot and the
figures of releases 1.0 to 1.4. The specification was changed for each
finding below, before the outline trials.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 34, 7, 33, 22

   A1, "At 25,000 µm² of die the free area is about 16,700 µm², so the cells fill about 58% of
   it, 61% with one site of padding, against 42% in release 1.4. The 1.0 slot's density of 0.50
   cannot run there, and in the 1.0 slot a density of 0.60 without padding already left 762 edges
   over the adjusted capacity (run 008, attempt B). An outline fixed before any trial could not
   also meet release 1.4's 327 edges.", high, "The locked die area is a ceiling of 26,000 µm².
   Trials from about 25,000 µm² take the smallest outline whose global route keeps free tracks on
   every gcell edge, whose tightest area is within what detailed routing can fill, whose timing
   after the clock tree is positive and whose detailed route is clean. Density and padding are set
   again from a budget by region. The count over the adjusted capacity is recorded and not
   held.", "run 028, the outline trials with the congestion by layer and region; the die goals of
   the sign-off of ``corregidor_mhe_compact``"
   A2, "The same power in a smaller die raises the block's IR drop above release 1.4's 1.41%,
   while the integration notes give the top level 3% less release 1.4's figure, so a row built to
   that share exceeds 3% in total. The 1.0 slot's feed row at y = 130 µm lies outside a die about
   125 µm tall.", medium, "The supply points are written for the new die at the 1.0 slot's pitch
   and offsets (``scripts/supply_points.py``), and the integration notes give the top level 3%
   less release 1.5's own figure.", "the IR check of ``corregidor_mhe_compact``; the integration
   notes' section on release 1.5"
   A3, "The core was sized from release 1.4's final cell area, with repair buffers and spares,
   while the floorplan step and its check count the synthesized cells with flip-flops at their
   scan size. The check would read about 61% where 65% was planned.", medium, "Starting
   utilization is defined as the floorplan step measures it and is set for release 1.5 alone, at
   72 ± 1% for the chosen outline.", "the floorplan check of release 1.5
   (``scripts/check_floorplan.py``, ``make check-floorplan RELEASE=1.5``)"
   A4, "The die limit was stated as 80% of 31,174 µm² and as 25,000 µm², which differ, and a die
   of 200.096 x 125.010 µm rounded from about 200 x 125 µm exceeds both.", medium, "One figure is
   locked, a ceiling of 26,000 µm², and the die is rounded down to the M7 rule and to whole
   rows.", "the sign-off's die goals (``die_area_um2`` at most 26,000, aspect 1.59 to 1.61)"

Smaller points went into the specification without a finding. The band
under the SRAM row shrinks with the core, the 48% starting utilization of
the requirements belongs to the 1.0 slot, the west-edge rule of section
8.3 is restated for the new height, a change of the macro arrangement
would need its reason, and the global-route aim of no edge over the
adjusted capacity stays recorded as a miss.

6 Speed Grade at 1.333 GHz
==========================

Section 14 of the Corregidor-MHE Hash Engine Specification and the
grade's locked limits were reviewed once before work, against the
budgets, with the requirements, the run records of releases 1.2 to 1.5,
the constraints and the kit's Liberty files. The specification was
changed for each finding below.

.. csv-table::
   :header: "ID", "Failing case", "Severity", "Fix", "Covered by"
   :widths: 4, 34, 7, 33, 22

   G1, "``din`` has +15.1 ps at 800 ps, so about -35 ps at 750 ps, and about 22 ps of hold at
   FF. SLVT logic costs about 0.43 ps of hold per ps of setup, a later capture clock about 0.5 ps,
   so closing setup by these alone leaves about 3 ps of hold against the flow's 10 ps margin.",
   high, "``din`` is budgeted as a window of setup at SS and hold at FF, its registers stand next to
   the west pins, and the 129 digest-input registers may take SLVT scan flip-flops.", "the
   sign-off's port items and the path-group table at SS and FF (runs 033, 034, 036 and 037)"
   G2, "The sign-off counts port budgets from the block's own mean arrival, while the row is
   balanced to release 1.5's. A tree 8 ps earlier at SS passes the ±10 ps rule and the sign-off,
   yet ``din`` with 5 ps in the block has -3 ps in the row.", high, "The project's clock-arrival
   check gives each port group's slack in the row, the sign-off's slack less the shift against
   release 1.5's, at SS for setup and FF for hold, and each must be positive.", "``make
   clock-arrival RELEASE=1.6`` and its self-test, which refuses ``din`` 0.1 ps below the shift"
   G3, "The row's straps are fixed and its top level was given 3% less release 1.5's drop. The
   block's current rises 7 to 10%, so its drop rises to about 1.55%.", high, "Each rail is held to
   release 1.5's figure by a denser M7 grid over the register files, with the M8 and M9 straps and
   the LEF unchanged.", "the goal ``ir_drop_pct`` of ``corregidor_mhe_compact_1333`` and ``make
   ir-rails RELEASE=1.6``; the first layout read 1.529% and 1.462% (run 031)"
   G4, "The scan ports carry the digest budgets in ``func``, and the scan group had +28.6 ps at
   800 ps with a ``scan_out`` port as its worst endpoint.", medium, "Every group under 60 ps at
   800 ps is budgeted, the scan ports among them, and each chain starts and ends on the flip-flops
   nearest its scan pins.", "the sign-off's ``func`` port items; the path-group rows ``scan_in``
   and ``scan_out``; ``SCAN_ENDS_AT_PINS`` (run 031)"
   G5, "A floorplan check at 72 ± 1% leaves 107 µm² for a larger netlist, and the padded fill of
   79.7% is close to the 86.4% at which global routing failed.", medium, "The outline is held
   and the starting utilization reported, and the routing gate of specification section 13.2 holds.", "``make
   check-floorplan RELEASE=1.6`` (utilization reported, die pinned by the locked limits); the
   global route's log"
