====================
Run 012: Release 1.1
====================

1 Runs
======

Run 012 built release 1.1 from clean clones of commit 5186f40 beside the
lock, each with an empty build folder, at 8 layout threads.

In the first clone, ``make signoff`` rebuilt the 1.0 database, whose DEF is
identical to that of run 010, applied the ECO, whose DEF is identical to
that of run 011, and ran both configurations and the own checks on both
databases. It took 90 minutes, while the second clone and CI ran beside it::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corregidor_mhe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 212 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corregidor_mhe-broadcast: 30 passed; not applicable: antenna, rebuilt, levels, faults

The own checks passed on both databases (floorplan and scan targets, Vt mix
and leakage, clock report, path groups, scan shift through every chain,
four-state run, the self-test of each, and for 1.1 the derivation's
self-test and the seven mutants of the changed lines).

In the second clone, ``make`` built the ECO's database (3.5 minutes from
synthesis, the same DEF), and ``signoff run
signoff/corregidor_mhe_broadcast.toml --release -j 6`` ran on it::

   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 315 s
   PASS  mutants      2 of 2 items passed, 2797 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corregidor_mhe-broadcast: 30 passed; not applicable: antenna, rebuilt, levels, faults

It took 47 minutes, and nothing was open.

``make handoff``, ``make handoff-check-test`` and ``make
handoff-timing-test`` then ran in the second clone. The hand-off check
passed with every port arc within its budget, the views' timing matched
the sign-off's worst slacks within 1.5 ps, and each self-test refused its
bad input::

   func  SS setup     9.595     9.595   -0.000  PASS
   func  FF setup   244.944   243.531   -1.413  PASS
   func  FF hold     11.882    11.867   -0.015  PASS
   hand-off check: passed

The views of this clone equal those of the working tree built before it,
but for the SS Liberty, in which the two setup arcs of ``ring_rst_n`` (to
``clk`` and to ``ring_clk``) came out in the other order. Their values are
the same, so the view's writer does not fix the order of a pin's arcs.

CI passed in a third clean clone with an empty HOME in 18 minutes 46
seconds, with both sign-off runs beside it on the same machine; alone it
had taken 12 minutes (run 010).

2 Contents of the Release
=========================

``make handoff`` writes the views of release 1.1 into ``build/handoff/1.1/``
and ``make handoff RELEASE=1.0`` those of 1.0 into ``build/handoff/1.0/``,
under the same file names as in run 010. The LEF abstract of 1.1 is
identical to 1.0's, and so are the 1.0 LEF and netlist to those of run 010.
The 1.1 Vt report gives the recovered 1.0 database and the ECO's::

   Layout: 8_recover.odb
   RVT         56746    97.1%          6.994    57.7%
   LVT          1164     2.0%          0.903     7.4%
   SLVT          536     0.9%          4.232    34.9%
   Cells       58446                  12.130
   PASS SLVT 0.9% (at most 35%), RVT 97.1% (at least 30%)

   Layout: 9_broadcast.odb
   RVT         56752    97.1%          6.995    57.7%
   LVT          1164     2.0%          0.903     7.4%
   SLVT          536     0.9%          4.232    34.9%
   Cells       58452                  12.130
   PASS SLVT 0.9% (at most 35%), RVT 97.1% (at least 30%)

3 Open at Release
=================

The release runs had no row in ``signoff/pending``, with the ECO's goal at
47 rerouted nets. Two of those are nets beyond the ones that the change
touched, whose wiring the ECO's detailed route moved (run 011). The goal
was later set to 45, the nets that the change touched, and that miss
stands in ``signoff/pending``, so the ECO's configuration gives SIGNOFF
OPEN on it. The global route of 1.0 ends with 257 gcell
edges one track over the adjusted capacity (run 008), three mutants
survive the block's testbench (run 021), the figures through the macros
are estimates, the scan shift simulation has no delays, and the order of
a pin's arcs in the Liberty views can differ between builds.
