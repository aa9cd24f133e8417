===================================================
Run 036: Release 1.6 with the Mended Input Port
===================================================

1 Record Sign-off
=================

A clean clone of commit b3839b8 beside the lock, with an empty HOME and an
empty build folder, ran ``make signoff RELEASE=1.6 THREADS=12
SIGNOFF_FLAGS=--record``. It built release 1.0's and release 1.5's DEFs
(8acd3d03 and 902c1d7d) and release 1.6's (570ad116, the DEF of run 035's
two-term form), and the sign-off ended:

::

   PASS  frozen       4 of 4 items passed, 336 s
   PASS  ir           2 of 2 items passed, 1622 s
   PASS  mutants      2 of 2 items passed, 1737 s
   SIGNOFF PASS corregidor_mhe_compact_1333: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The project's own checks passed in the same call, ``make signoff`` ended
with exit 0 after 78 minutes, and ``runs/signoff.csv`` took the run's
figures (commit 35c56e7). The main figures are compared with release
1.6's first layout (run 033) in the following table.

===============================  ===============  ===============
Figure                           1.6 first        1.6 mended
===============================  ===============  ===============
Setup, ``func`` SS               +8.5 ps          +9.6 ps
Hold, FF                         +13.5 ps         +13.3 ps
Setup, ``shift`` SS              +138.2 ps        +67.8 ps
Synthesized cells                51,026           50,828
Cell area                        9,649 µm²        9,704 µm²
Wire length                      348,199 µm       380,638 µm
Logic power, workload            26.84 mW         27.26 mW
Idle power, RUN at 1 / 0         1.923 / 1.437    1.985 / 1.527 mW
IR drop, VDD / VSS               1.03% / 0.98%    1.03% / 0.98%
Leakage, TT (closed)             17.3 (29.3) µW   21.0 (39.3) µW
SLVT / LVT / RVT                 1.6 / 4.9 /      2.2 / 6.3 /
                                 93.4%            91.5%
Port registers, SS / FF          333.4 / 188.8    338.7 / 194.2 ps
Port spread, SS / FF             7.9 / 7.2 ps     10.1 / 8.4 ps
Edges over adjusted capacity     3,301            5,186
Tightest global-route area       95%              97%
===============================  ===============  ===============

The clock-arrival check gave:

::

   SS     port registers     338.7      337.1      +1.6
   FF     port registers     194.2      192.0      +2.2
   SS     setup  din                              9.6    1.6        8.0
   FF     hold   scan_in                         13.3    2.2       11.1
   clock arrival: passed (tolerance 10 ps at the port registers, 6 port groups above 0 ps in the row)

Spares are 1,036 in 37 islands, 1.67% of the placed cells, the farthest
cell 17.09 µm from an island. ``make ir-rails`` read VDD 1.0326% and VSS
0.97871% at 98.0 mA per rail. The re-route of ``make congestion-regions``
gives 5,341 edges (M2 452, M4 3,159, M6 1,773) with its tightest area at
99%. ``make joint-inputs-paths RELEASE=1.6`` passed its consistency check
and gave -46.7 ps with the layout tool's joint-input delay against
+9.6 ps without it.

2 Not Run or Not Met
====================

The global route ends with 5,186 edges over the adjusted capacity against
an aim of none, each with free tracks (``signoff/pending``), 1,885 more
than on release 1.6's first layout with its shorter wires. The sign-off
shared the machine with a CI run and the release run of run 037, so its
times are not those of an idle machine.
