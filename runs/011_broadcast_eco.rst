=====================================
Run 011: CONFIG Broadcast ECO (1.1)
=====================================

1 Change
========

Release 1.1 accepts a CONFIG write while RUN is 1 when its bits [3:0] equal
the held LOG2_LEAVES, and reads VERSION 0x0101. The change was made as an
ECO on the recovered 1.0 database (``8_recover``, the layout of runs 009
and 010), which ``make`` still rebuilds to the DEF of run 010 (checked
byte for byte on the rebuilt DEF before the ECO). The RTL, testbench and
unit-test changes stand as patches in ``eco/broadcast/``, which ``make``
applies to a copy under ``build/broadcast/src``.

The cell changes were taken from a synthesis of the patched RTL, with the
1.0 synthesis script and constraints, by ``scripts/functional_eco.py``.
It compares the next state of every register of the recovered netlist
with the new synthesis. The next states of the 196 ring-node registers
were proved equal or different (by random patterns where they differ, and
by full truth tables or the SMT solver where they agree), and the other
11,627 registers were compared on 4,096 random patterns, which the
sign-off's equivalence check then proved. Two registers changed,
``u_ring_node.config_error`` and ``u_ring_node.ring_out_data[16]``. Their
cones were copied from the new synthesis gate by gate, stopping at 29 nets
whose function the recovered netlist already had::

   Registers compared: 11823, 196 proved equal or different, 11627 outside u_ring_node. by 4096 random patterns, 0 unproved and taken as changed
   Nets of the routed netlist reused: 29 proved equal, 0 candidates unproved and not reused
   Changed registers: 2
     u_ring_node.config_error
     u_ring_node.ring_out_data[16]
   Cells added: 10
   Cells removed: 4

The config register itself needs no change, since an accepted write of
the held size loads the value it already holds. The ten new cells are
RVT. No register was added.

2 Stage
=======

``flow/broadcast.tcl`` (``make broadcast``) loads ``8_recover.odb``,
checks that each changed register's D pin and each removed cell are where
the derivation found them, and makes the changes. Each new cell takes the
nearest stretch of fill beside its fan-in that leaves two free sites on
either side and fill in the rows above and below; the 11 fill cells under
the new cells were removed, and fill closes the gaps after routing. The
41 nets whose pins changed lost their wires and were routed again by
incremental global and detailed routing, which ended with 0 violations
and no antenna violation. The stage takes about a minute.

The first form of the derivation proved only what full truth tables of
up to 24 leaves could reach, took ``ring_out_data[0..3]`` as changed, and
gave 14 cells added and 8 removed. The SMT solver proved those four equal.
A placement into the nearest fill alone made the detailed route move
neighbouring wires (7 to 10 violations at the first pass). Keeping free
sites beside the new cells and fill above and below them brought the
neighbouring nets whose wiring changed down to two.

3 Frozen Check and Goals
========================

The ECO's sign-off configuration (``signoff/corregidor_mhe_broadcast.toml``)
holds the layout to the recovered 1.0 DEF. Its frozen check and goals gave
these figures.

====================  ======  =====================================================
Figure                Value   Goal and reason
====================  ======  =====================================================
``cells_added``       10      at most 10, the derivation's count
``cells_removed``     4       at most 4, the derivation's count
``cells_resized``     0       0
``cells_moved``       0       0
``nets_rerouted``     47      at most 45: 41 changed, 4 removed with their cells;
                              missed by 2 neighbours (see below)
ports, pins,          0       kept (``[frozen]`` keep list)
pin order, outline,
clock tree
====================  ======  =====================================================

The two neighbours are ``_030318_``, whose access via at pin B2 of
``_068977_`` moved by 72 nm, and ``net1624``, which gained a metal patch at
pin C1 of ``_085270_``. Both cells also carry a changed net (``_017917_``
and ``_030314_``). The target of rerouting only the changed nets is
therefore missed by these two nets. Runs 011a and 011b ran with a goal of
47 that counted them in. The goal is now 45, and the miss stands in
``signoff/pending`` with its figure and cause, so the configuration gives
SIGNOFF OPEN on it (checked with ``--only frozen,goals,bench,placement``:
``OPEN goals 8 of 9 items passed``).

4 Timing, Power and Vt
======================

The sign-off gave the worst slacks below, in ps, for 1.0 (run 009, the
identical layout of run 010) and for the ECO (this run). The TT setup
slack of ``func`` moved by 1.2 ps on a path of the core, and no other
figure by more than 0.1 ps.

======  ======  =============  =============  ============  ============
Mode    Corner  Setup 1.0      Setup 1.1      Hold 1.0      Hold 1.1
======  ======  =============  =============  ============  ============
func    SS      +9.6           +9.6           +40.0         +39.9
func    TT      +167.9         +166.7         +22.2         +22.2
func    FF      +244.9         +244.9         +11.9         +11.9
shift   SS      +189.9         +189.9         +40.0         +39.9
shift   TT      +397.7         +397.7         +22.2         +22.2
shift   FF      +508.9         +508.9         +11.9         +11.9
======  ======  =============  =============  ============  ============

The ring node's path groups (``make path-groups``, in the sign-off's timer
with its extraction) moved by at most 0.1 ps in ``func``, and by 3.3 ps
of the 10 ns period in ``shift``:

============  ========  =================  =================
Group         Check     1.0                1.1
============  ========  =================  =================
ring in       setup SS  +2025.6            +2025.6
ring in       hold FF   +11.9              +11.9
ring out      setup SS  +1993.4            +1993.3
ring out      hold FF   +54.5              +54.5
crossings     setup SS  +633.1             +633.1
ring node     setup SS  +51.0              +51.0
ring node     hold FF   +24.6              +24.6
ring node     shift SS  +8963.8            +8960.5
============  ========  =================  =================

The static drop (VSS 1.28%, VDD 1.15%) and the workload power (62.5 mW at
TT, 35.0 mW of it in the macros, estimates) are those of 1.0.

Vt mix and leakage of the cells at TT, 25 C (``make vt-report``):

==========  ======  =====  =====  ======  ==============
Database    Cells   SLVT   LVT    RVT     Leakage (µW)
==========  ======  =====  =====  ======  ==============
1.0         58,446  0.9%   2.0%   97.1%   12.130
1.1         58,452  0.9%   2.0%   97.1%   12.130
==========  ======  =====  =====  ======  ==============

The picture shows the ten new cells (red), the four removed ones (blue)
and the wires of the 47 nets whose routing differs from 1.0
(``make broadcast-picture``).

.. image:: 011_broadcast_cells.png

5 Sign-off
==========

Run 011a ran the ECO's configuration whole at 8 cores (38 minutes). Every
check passed but ``record``, since ``runs/signoff.csv`` held no figures of
the configuration yet::

   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for corregidor_mhe-broadcast: run once with --record, and commit it
   SIGNOFF FAIL corregidor_mhe-broadcast (not signed off): 29 passed; failed: record; not applicable: antenna, rebuilt, levels, faults

Run 011b repeated it on the same layout with ``--record``::

   PASS  equiv        6 of 6 items passed, 181 s
   PASS  frozen       5 of 5 items passed, 282 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 2186 s
   N/A   record       19 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS corregidor_mhe-broadcast: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed on the ECO's database: floorplan and scan
targets (from a DEF of the whole database), Vt mix and leakage, clock
report (the tree of 1.0, ``clk`` 327.7 to 359.8 ps at SS), path groups
against the sign-off, scan shift through all 16 chains, the four-state run
of the patched RTL, and the self-tests. ``make handoff`` built the 1.1
views, whose check passed and whose timing matched the sign-off's worst
slacks within 1.5 ps (``func`` setup at FF, 243.5 ps against 244.9 ps).
The LEF abstract is identical to 1.0's, and every port arc moved by at
most 0.1 ps against the 1.0 views, the ring inputs' hold margin at FF
from 16.7 to 16.6 ps.

6 Function
==========

The sign-off's bench ran the twelve runs on the patched RTL and the
gate-level runs on the patched synthesis and the ECO netlist. Its mutant
draw put mutant 8 on the changed line (``in_value[3]`` inverted in the
held-size compare), which the ``errors`` run caught. The own mutant check
(``make broadcast-mutants``) applies seven mutants of the changed lines,
VERSION included, and each fails the ``errors``, ``ring_reset`` or
``reset_sweep`` run. The three survivors of 1.0 (mutants 2, 99 and 103)
survive again.

7 Not Run
=========

- The team's own equivalence tool was not run on the ECO netlist. The
  sign-off's ``equiv`` (against the patched synthesis) and ``rtl``
  (against the patched RTL) checks passed.
- No formal proof that CONFIG never changes while RUN is 1. The bench
  checks it at the ports in every run and the unit test asserts it on
  the register.
- The figures through the macros remain estimates, as in 1.0.
