==================================================
Run 005: V7 enclosure and the first pass
==================================================

1 Cause
=======

With the M8 straps at an offset of 2 um and run on to the die edge, the
router's check was clean, but the sign-off deck found the V7 rule again, in
other places::

   fail rule/V7.M7.EN.1: 14 of 'Min. enclosure of V7 by M7 on at least two
        opposite sides : 11nm' at (9.30, 52.46), (6.61, 52.46), (7.95, 52.46) and 11 more

The markers lay under the SRAM row, where the core's M7 straps end below the
macros' halo. The database showed the cause. The grid's V7 arrays filled the
whole crossing of an M7 and an M8 strap (21 cuts in 1.6 um, with no M7
enclosure along the strap by the via rule), and an M7 strap ends at the edge
of its last M8 strap. The last cut then had 4 nm of M7 beyond it, against
11 nm. Any strap end on an M8 strap breaks the rule, so no choice of offset
cures it for every floorplan.

2 Fix
=====

The core grid and the macro grids now connect M7 to M8 with at most ten rows
of cuts, which stand in the middle of the crossing and leave 0.4 um of M7
beyond the last cut. The deck then found no marker, first on 65 other windows
(``--seed 2``, 6 min), then in the whole run.

3 Result
========

The whole sign-off ran on the recovered database of the RTL of 20:15, with
``--record``, in both modes at SS, TT and FF, in 36 min. The verdict was::

   SIGNOFF PASS corregidor_mhe: 28 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults, record

The table below compares its main figures with those of run 004.

===============================  ============  ============
Figure                           Run 004       Run 005
===============================  ============  ============
Setup slack, func SS (ns)        +0.0146       +0.0129
Hold slack, func FF (ns)         +0.0136       +0.0132
DRC markers judged               7             0
Router markers                   0             0
Drop VDD / VSS (%)               1.04 / 1.12   1.15 / 1.28
Power, TT workload (mW)          62.2          61.5
Cells, no fill or taps           57,555        57,687
Cell area (um2)                  9,275         9,230
Port skew, SS (ns)               0.0097        0.0191
===============================  ============  ============

The drop rose by 0.16 points with the smaller V7 arrays. It is highest at the
register files' own supply pins, which carry their 1 mW each.

The ECO and the leakage recovery of this build printed these lines::

   ECO before: setup 20.5 ps (TNS 0.0), hold 7.4 ps (TNS 0.0)
   ECO port buffer: dout_ready
   ECO after: setup 20.5 ps (TNS 0.0), hold 13.2 ps (TNS 0.0)
   Recovery swaps: 4938 cells moved, 1741 kept
   Recovery swapped: SLVT 1.0%, RVT 96.6% (R 55724 L 1413 SL 550), setup 10.2 ps, hold 13.2 ps

The flow's own reading of setup after the recovery (+10.2 ps) lies 2.7 ps
under sign-off's (+12.9 ps).

4 Leakage
=========

The Vt report gave the mix and the leakage at TT, 25 C, of the closed and the
recovered database, as in the table below. Taps, fillers and decap cells are
left out.

========  ====================  ====================  ====================
Class     Closed cells          Recovered cells       Leakage (uW), closed
                                                      / recovered
========  ====================  ====================  ====================
RVT       51,008 (88.4%)        55,724 (96.6%)        6.53 / 6.82
LVT       5,357 (9.3%)          1,413 (2.4%)          3.30 / 1.06
SLVT      1,322 (2.3%)          550 (1.0%)            9.95 / 4.28
All       57,687                57,687                19.77 / 12.16
========  ====================  ====================  ====================

The closed database already met the mix, since synthesis maps to RVT first.
The recovery still moved every cell whose paths kept 10 ps of setup slack,
which took 38% off the cells' leakage. The six macros add 773 uW by their
Liberty views.

5 Project checks
================

The floorplan check passed. The Vt report held the recovered database to the
specification's mix. The scan shift simulation and the four-state simulation
did not run, because their scripts are not written yet, and stand in the
open items.
