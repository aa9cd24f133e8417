=========================================================
Run 033: Release 1.6, the 1.333 GHz Grade, Signed Off
=========================================================

1 Run
=====

A clean clone of commit 3238f01 beside the lock, with an empty HOME, ran
``make signoff RELEASE=1.6 THREADS=6 SIGNOFF_FLAGS=--record``. It built
release 1.0's and release 1.5's DEFs (8acd3d03 and 902c1d7d, as released),
synthesized the grade at 750 ps, laid it out (DEF ef32c6f2, the same as
trial L9 of run 031), signed it off and ran the project's own checks, in
85 minutes beside six other sign-off runs. The sign-off ended:

::

   SIGNOFF PASS corregidor_mhe_compact_1333: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   figures: ... power_mw=68.214 period_ns=0.75 setup_slack_ns=0.008483 hold_slack_ns=0.013489 ... logic_power_mw=26.844

``runs/signoff.csv`` holds the 19 figures that the run recorded. Every own
check of the release passed: floorplan (starting utilization 72.72%,
reported), Vt mix, clock report, path groups, scan shift, four-state
simulation, clock arrival and row slacks, spares, idle power, idle-gate
mutants, reserved tracks, supply points, congestion by region, area
classes, unit areas and IR by rail, with their self-tests.

.. image:: ../doc/layout_compact_1333.png

2 Before and After
==================

The main figures are compared with release 1.5's (run 029) in the
following table.

===============================  ===============  ===============
Figure                           Release 1.5      Release 1.6
===============================  ===============  ===============
``clk`` period                   800 ps           750 ps
Setup, ``func`` SS               +12.6 ps         +8.5 ps
Hold, FF                         +13.1 ps         +13.5 ps
Setup, ``shift`` SS              +132.5 ps        +138.2 ps
Synthesized cells                50,486           51,026
Placed cells                     60,379           61,175
Cell area                        9,654 µm²        9,730 µm²
Logic power, workload            25.27 mW         26.84 mW
Idle power, RUN at 1 / 0         1.881 / 1.483    1.923 / 1.437 mW
IR drop, VDD / VSS               1.44% / 1.37%    1.03% / 0.98%
Leakage, TT (closed)             15.5 (31.7) µW   17.3 (29.3) µW
SLVT / LVT / RVT                 1.4 / 4.1 /      1.6 / 4.9 /
                                 94.5%            93.4%
Port registers, SS / FF          337.1 / 192.0    333.4 / 188.8 ps
Port spread, SS / FF             9.7 / 10.9 ps    7.9 / 7.2 ps
Edges over adjusted capacity     3,151            3,301
Tightest global-route area       95%              95%
===============================  ===============  ===============

Leakage at TT, 25 C by Vt class (``make vt-report``) is RVT 6.58, LVT 5.71
and SLVT 16.97 µW on the closed database (82.7%, 13.3% and 4.0% of the
cells) and RVT 7.02, LVT 2.36 and SLVT 7.87 µW after the recovery (93.4%,
4.9%, 1.6%), which kept setup at +7.8 ps and hold at +13.6 ps in the
flow's timer. Release 1.5's FF spread was measured for reference with the grade's
clock-arrival rule on run 029's clock report. Cell area by class
(``make area-classes``) is synthesized logic 8,677.5 µm² (1.5: 8,582.8),
repair and hold 708.9 (721.4), clock tree 147.6 (153.7), taps 81.2 and
spares 114.9 in both. The re-route of ``make congestion-regions`` gives
2,803 edges (M2 195, M4 1,702, M6 913) against release 1.5's 2,814, and
by region 409 gcells under the SRAM row, 540 in the channels, 162 in the
context column and 1,132 among the lanes (1.5: 409, 549, 164, 1,069).

3 Clock in the Row
==================

``make clock-arrival RELEASE=1.6`` gave:

::

   SS     port registers     333.4      337.1      -3.7
   SS     port spread          7.9       16.7
   FF     port registers     188.8      192.0      -3.2
   FF     port spread          7.2       16.7
   SS     setup  din                              8.5    3.7        4.8
   SS     setup  dout_ready load, pop            11.7    3.7        8.0
   FF     hold   scan_in                         16.0    3.2       12.8
   clock arrival: passed (tolerance 10 ps at the port registers, 6 port groups above 0 ps in the row)

The ECO resized one leaf (``clkbuf_leaf_44__012527_``, BUFx4 to BUFx8, one
port register 9.5 ps late at SS), and delayed and moved none.

4 Not Run or Not Met
====================

The global route ends with 3,301 edges over the adjusted capacity against
an aim of none, each with free tracks (``signoff/pending``). The sign-off
ran on a machine shared with six other sign-off runs, so its times are
not those of an idle machine.
