====================
Corregidor-MHE Runs
====================

1 Runs
======

Each layout run from the clock tree to sign-off is listed below, with a
record of its own for each run that decided something. Slacks are the
sign-off figures (setup at SS, hold at the worst corner, both modes), except
where the stage reached is the flow's own, and then they are the flow's on
its own extraction. Overflow counts the global-route gcell edges over their
adjusted capacity, every one of which had free tracks, so no run had physical
overflow. DRC gives the router's markers and those of the sign-off deck that
stock blocks do not show. Area is the cell area without fill and taps, over
the die area.

=====  ===========  ==================  ==========  ========  ==========  ========  ============  ===============
Run    Database     Stage reached       WNS (ns)    TNS (ns)  Hold (ns)   Overflow  DRC           Area (um2)
=====  ===========  ==================  ==========  ========  ==========  ========  ============  ===============
001    6_final      GDS (flow)          +0.027      0         -0.0008     509       0 / --        9,318 / 31,288
002    6_final      sign-off, FAIL      +0.0336     0         -0.0015     509       0 / 0         9,318 / 31,288
003    trial d      GDS (flow)          +0.016      0         +0.010      1,920     0 / --        --
004    8_recover    sign-off, FAIL      +0.0146     0         +0.0136     1,158     0 / 7         9,275 / 31,174
005a   8_recover    sign-off, FAIL      +0.0137     0         +0.0141     1,590     0 / 14        9,331 / 31,174
005b   8_recover    sign-off, PASS      +0.0129     0         +0.0132     1,273     0 / 0         9,230 / 31,174
006    8_recover    sign-off, PASS      +0.0129     0         +0.0132     1,273     0 / 0         9,230 / 31,174
007    8_recover    sign-off, PASS      +0.0108     0         +0.0121     1,254     0 / 0         9,455 / 31,174
008    5_1_grt      global route        +0.023      0         +0.010      257       --            --
009    8_recover    sign-off, FAIL      +0.0096     0         +0.0119     257       0 / 0         9,352 / 31,174
009b   8_recover    sign-off, PASS      +0.0096     0         +0.0119     257       0 / 0         9,352 / 31,174
010    8_recover    sign-off, PASS      +0.0096     0         +0.0119     257       0 / 0         9,352 / 31,174
011a   9_broadcast  sign-off, FAIL      +0.0096     0         +0.0119     --        0 / 0         9,353 / 31,174
011b   9_broadcast  sign-off, PASS      +0.0096     0         +0.0119     --        0 / 0         9,353 / 31,174
012    9_broadcast  sign-off, PASS      +0.0096     0         +0.0119     --        0 / 0         9,353 / 31,174
013    8_recover    sign-off, FAIL      +0.0119     0         +0.0135     177       0 / 0         9,459 / 31,174
014    8_recover    sign-off, PASS      +0.0131     0         +0.0122     207       0 / 0         9,441 / 31,174
015    8_recover    sign-off, PASS      +0.0131     0         +0.0122     207       0 / 0         9,441 / 31,174
016    8_recover    sign-off, PASS      +0.0107     0         +0.0125     200       0 / 0         9,515 / 31,174
017    9_jobstart   sign-off, PASS      +0.0103     0         +0.0125     --        0 / 0         9,515 / 31,174
018    9_jobstart   sign-off, PASS      +0.0103     0         +0.0125     --        0 / 0         9,515 / 31,174
022    8_recover    sign-off, PASS      +0.0110     0         +0.0135     327       0 / 0         9,669 / 31,174
023    8_recover    sign-off, PASS      +0.0110     0         +0.0135     327       0 / 0         9,669 / 31,174
026    8_recover    sign-off, PASS      +0.0110     0         +0.0135     327       0 / 0         9,669 / 31,174
028    5_1_grt      global route        +0.014      0         +0.010      3,170     --            --
029    8_recover    sign-off, PASS      +0.0126     0         +0.0131     3,151     0 / 0         9,573 / 20,995
030a   8_recover    sign-off, FAIL      +0.0126     0         +0.0131     3,151     0 / 0         9,573 / 20,995
030b   8_recover    sign-off, PASS      +0.0126     0         +0.0131     3,151     0 / 0         9,573 / 20,995
031    8_recover    flow (L1)           +0.0093     0         +0.0135     3,643     0 / --        --
031    8_recover    flow (L9)           +0.0078     0         +0.0136     3,301     0 / --        --
032    8_recover    sign-off, PASS      +0.0126     0         +0.0131     3,151     0 / 0         9,573 / 20,995
033    8_recover    sign-off, PASS      +0.0085     0         +0.0135     3,301     0 / 0         9,649 / 20,995
034    8_recover    sign-off, PASS      +0.0085     0         +0.0135     3,301     0 / 0         9,649 / 20,995
036    8_recover    sign-off, PASS      +0.0096     0         +0.0133     5,186     0 / 0         9,704 / 20,995
037    8_recover    sign-off, PASS      +0.0096     0         +0.0133     5,186     0 / 0         9,704 / 20,995
038    8_recover    flow (1.7 first)    +0.0097     0         +0.0136     --        --            --
038    8_recover    flow (1.7)          +0.0095     0         +0.0137     230       0 / --        --
039    8_recover    sign-off, PASS      +0.0117     0         +0.0135     230       0 / 0         9,692 / 31,174
040    8_recover    sign-off, PASS      +0.0117     0         +0.0135     230       0 / 0         9,692 / 31,174
=====  ===========  ==================  ==========  ========  ==========  ========  ============  ===============

Run 003 gives the figures after the clock tree of the grid that was taken,
and run 008 those of the flow after the clock tree for the attempt that was
taken, of thirteen.
Runs 004 to 005b were rebuilt from the RTL of their hour, so their cell
counts differ a little, and run 007 moved the SRAM row. Run 006 is
``make signoff`` from a clean tree, whose own checks then failed on the two
simulations that were not yet written. Run 010 is ``make signoff`` from a
clean clone, whose layout is identical to that of run 009. Runs 011a and
011b signed off the CONFIG broadcast ECO of release 1.1 on the layout of
run 010: 011a failed only ``record``, which had no figures of the ECO's
configuration yet, and 011b ran with ``--record``. The ECO's incremental
global route gives no overflow figure. Run 012 is ``make signoff`` from a clean clone at release 1.1, which
signed off both databases (the row gives the ECO's), and the release run.
Runs 013 and 014 are the 1.25 GHz grade (``make RELEASE=1.2``), whose
rows give setup at 800 ps. Run 013 failed ``power`` and ``ir`` on the
workload's period and ``record``, which had no rows of the grade yet, and
run 014 ran with ``--record``.
Run 015 is release 1.2: ``make signoff`` from a clean clone, which
signed off the three databases (the row gives the grade's), and the
grade's release run. Runs 016 and 017 are release 1.3 (``make
RELEASE=1.3``): the grade laid out again with spare cells, and the
job-start change made in metal on it, whose held-wire route gives no
global-route overflow figure. Run 018 is release 1.3: ``make signoff
RELEASE=1.3 SIGNOFF_FLAGS=--release`` from a clean clone, which signed
off both databases (the row gives the ECO's). Run 019 measured release
1.3's power and changed no layout. Run 022 is release 1.4's power base
(``make RELEASE=1.4``), signed off on its first layout after seven
layouts that set its clock tree. Run 023 is release 1.4: ``make signoff
RELEASE=1.4 SIGNOFF_FLAGS=--release`` from a clean clone, with the DEF of
run 022. Runs 024 and 025 measured idle power from a random start and
tested the mutant survivors, and changed no layout. Run 026 is every
release's ``make signoff`` with ``--release`` at one commit, from two
clean clones, with every DEF as released (the row gives release 1.4's).
Run 027 broke the joint-input margin down and changed no layout. Run 028
laid release 1.4's netlist out in six outlines to global route, four of
them to the recovered database, and its row gives the outline taken (T21,
after the tree; release 1.5's die). Run 029 is release 1.5 (``make
RELEASE=1.5``), signed off on its first layout with ``--record``. Runs
030a and 030b are release 1.5's release runs, ``make signoff RELEASE=1.5
SIGNOFF_FLAGS=--release`` from a clean clone with the DEF of run 029:
030a failed only ``frozen``, which found no release 1.4 DEF to start
from, and 030b passed after make built it. Run 031 laid the 1.333 GHz grade out in nine
trials, whose rows give the first (L1) and the one taken (L9) at 750 ps
by the flow after the leakage recovery. Run 032 signed off releases 1.0 to
1.5 again with ``--release`` from a clean clone, after the supply-point
file split (the row gives release 1.5's; release 1.1 failed on its pending
row). Run 033 is release 1.6 (``make RELEASE=1.6``), signed off with
``--record``, and run 034 its release run from a clean clone.

2 Records
=========

The records are these:

- ``001_first_route.rst``: global route, detailed route and fill of the
  first full netlist.
- ``002_signoff_routed.rst``: the first sign-off, on the routed database.
- ``003_power_grid.rst``: the grid trials and the feed points.
- ``004_signoff_recovered.rst``: the first sign-off of the recovered
  database, and the V7 enclosure at the core edge.
- ``005_signoff_final.rst``: the V7 arrays and the first sign-off that
  passed.
- ``006_clean_checkout.rst``: ``make signoff`` and ``make handoff`` from a
  copy of the work tree without its build folder.
- ``007_sram_row.rst``: the SRAM row inside the core, and the database that
  is signed off now.
- ``008_global_route.rst``: the attempts on the global-route overflow, with
  a picture of it before and after (``008_congestion.png``).
- ``009_closed_layout.rst``: the sign-off of the closed layout, its margins
  by path group, its clock tree and the hand-off views' timing.
- ``010_release.rst``: release 1.0, built from a clean clone, with its
  hand-off views and the release run.
- ``011_broadcast_eco.rst``: the CONFIG broadcast ECO of release 1.1, its
  derivation, stage, frozen figures and sign-off, with a picture of its
  cells (``011_broadcast_cells.png``).
- ``012_release.rst``: release 1.1, built from clean clones, with both
  sign-offs, the release run and the hand-off views.
- ``013_grade_first_layout.rst``: the first layout of the 1.25 GHz grade,
  the flow's timing against the sign-off, the pins of the slot and the
  clock arrival.
- ``014_grade_closed.rst``: the sign-off of the grade, its margins by path
  group at 800 ps against the budget, its clock arrival, Vt mix and power,
  with a picture of it (``doc/layout_1250.png``).
- ``015_release.rst``: release 1.2, built from clean clones, with the
  three sign-offs, the grade's release run and hand-off views, and a fault
  of the grade's make rules that the release run found.
- ``016_spare_base.rst``: the spare-cell base of release 1.3, the island
  mix, the root buffer that holds the clock arrival, and its sign-off, with
  a picture of the islands (``016_spare_islands.png``).
- ``017_jobstart_eco.rst``: the job-start change made in metal on the
  base's spares, its derivation, mapping, held-wire route, frozen figures
  and sign-off, with a picture of the spares used (``017_jobstart_cells.png``).
- ``018_release.rst``: release 1.3, built from a clean clone, with both
  release runs, the own checks and the hand-off views, the rebuild of
  releases 1.0 to 1.2 and CI.
- ``019_power_breakdown.rst``: release 1.3's power at the workload by unit,
  clock tree, gate and flip-flop, its idle power, and the arithmetic of
  release 1.4's targets.
- ``022_power_base.rst``: release 1.4's power base, its clock tree, sign-off
  and power against release 1.3's.
- ``023_release.rst``: release 1.4, built from a clean clone, with its
  release run, own checks, hand-off views, the rebuild of releases 1.0 to
  1.3 and CI.
- ``024_idle_random_start.rst``: idle power of releases 1.3 and 1.4 from a
  random start, beside the four-state figures.
- ``025_power_survivors.rst``: the six mutants that survive release 1.4's
  bench, the tests that now catch five of them and the proof for the
  sixth.
- ``026_all_releases.rst``: releases 1.0 to 1.4 built and signed off
  again at one commit from clean clones, with their own checks.
- ``027_joint_inputs.rst``: the joint-input margin of releases 1.3 to
  1.5 by path group, and the arcs that take it.
- ``028_compact_outline.rst`` and ``028_congestion.png``: the outline
  trials of the compact slot, congestion by layer and region, placed slack
  by path group, and the choice of outline.
- ``029_compact_closed.rst``: release 1.5's layout, clock tree, sign-off,
  margins by path group, area by class and Vt mix against release 1.4.
- ``030_release.rst``: release 1.5's release runs from a clean clone,
  with its own checks, hand-off views and the CI time.
- ``031_grade1333_trials.rst``: the 1.333 GHz grade's trials, port-register
  spread, IR drop at the register files and the routing gate.
- ``032_all_releases.rst``: releases 1.0 to 1.5 rebuilt and signed off
  again with ``--release``.
- ``033_grade1333_closed.rst``: release 1.6's record sign-off, clock in
  the row and before-and-after table against release 1.5.
- ``034_release.rst``: release 1.6's release run, hand-off views and the
  CI time.
- ``035_input_port_mend.rst``: release 1.6 laid out again with the
  input port's mend, the first form that missed the row's clock rules,
  the changes tried on it and the two-term form.
- ``036_grade1333_mended.rst``: the mended release 1.6's record sign-off
  and own checks against its first layout.
- ``037_release.rst``: the mended release 1.6's release run, hand-off
  views and the CI time.
- ``038_release_1_7_layout.rst``: release 1.7's first layout, which
  missed the slot's clock rule, the tree setting that met it, and the
  withdrawn releases rebuilt.
- ``039_release_1_7_record.rst``: release 1.7's record sign-off, own
  checks and hand-off views.
- ``040_release.rst``: release 1.7's release run and the CI time.
- ``020_mutants.rst`` and ``021_mutant_survivors.rst``: the first mutant run
  and the three survivors.
- ``signoff_excerpt.txt``: the report lines of the mended release 1.6's
  record and release runs (runs 036 and 037), of release 1.6's first
  record and release runs (runs 033 and 034), of release 1.5's release
  runs in run 030 and its record run in run 029, the verdict lines of
  every configuration in run 026, report lines of release 1.4's release run in run 023, of release 1.3's two in run 018, then those of the grade's
  release run in run 015 and the verdicts of its ``make signoff``.

``signoff.csv`` holds the figures that run 009b recorded for the 1.0
configuration, run 011b for the ECO's, run 014 for the grade's and runs
016 and 017 for release 1.3's two, run 022 for release 1.4's, run 029
for release 1.5's, run 036 for release 1.6's and run 039 for release
1.7's (run 033's before the
input port's mend), against which each later run is compared.
