====================
Run 015: Release 1.2
====================

1 Runs
======

Run 015 built release 1.2 from clean clones beside the lock, each with an
empty build folder, at 8 layout threads.

In the first clone, of commit 11914fc, ``make signoff`` rebuilt the 1.0
database (DEF identical to run 010's), the 1.1 ECO on it (identical to run
011's) and the 1.25 GHz grade (identical to run 014's), and ran each
configuration and the project's own checks on each database:

.. code-block:: text

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corregidor_mhe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   OPEN  goals        8 of 9 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF OPEN corregidor_mhe-broadcast (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, levels, faults

   PASS  frozen       4 of 4 items passed, 311 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corregidor_mhe_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's configuration is open on its one pending row, 47 nets rerouted
against 45, as in release 1.1. The own checks passed on 1.0 and on the
ECO's database. On the grade, every own check passed but one session of
the path groups (shift, SS), which stopped the run after 142 minutes::

   FAIL setup: g_lane[2].u_lane.u_mult.product_q[57]$_DFF_P_/D has 9263.832 ps, its groups 9263.840 ps

The layout, the sign-off's parasitics (but for the date line) and the
scripts were those that had passed in the working tree for run 014, so
two searches of the timer disagree by 0.008 ps from one session to the
next. Commit 00a663b lets them agree within 0.01 ps, well below the
tables' 0.1 ps, and ``make own-checks RELEASE=1.2`` then passed in the
same clone at that commit, with every self-test (11 minutes).

In the second clone, of commit 11159da, ``make RELEASE=1.2
release-layout`` built 1.0's layout for the slot and then the grade (both
DEFs identical to runs 010 and 014), and ``signoff run
signoff/corregidor_mhe_1250.toml --release -j 8`` passed with nothing
open, the lock compared and the record of run 014 matched, in 47 minutes:

.. code-block:: text

   PASS  lock         3 of 3 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 316 s
   PASS  mutants      2 of 2 items passed, 2159 s
   PASS  goals        8 of 8 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corregidor_mhe_1250: 30 passed; not applicable: antenna, rebuilt, levels, faults

``make handoff RELEASE=1.2`` with both self-tests then passed there. The
LEF is identical to 1.0's, every port arc is within its budget, and the
views time within 0.65 ps of the sign-off:

.. code-block:: text

   func  SS setup    13.081    13.081    0.000  PASS
   func  FF hold     12.221    12.218   -0.003  PASS
   shift SS hold     38.096    38.745    0.649  PASS
   hand-off check: passed

The views equal those built in the working tree for run 014, but for the
FF Liberty, in which the two setup arcs of ``ring_rst_n`` came out in the
other order with the same values, as in run 012.

CI passed in a third clean clone with an empty HOME, on commit 11914fc in
17 minutes 15 s and on 11159da in 15 minutes 9 s, each while the sign-off runs
loaded the machine.

2 Fault Found
=============

The first try of the second clone laid 1.0 out at 800 ps: the sub-make
that builds 1.0's layout for the grade's pins inherited the grade's
exported ``CLK_PERIOD_PS``, so the 1.0 DEF came out as 63f07ac1 instead of
8acd3d03, the grade after it differed from run 014's (wire length
397,370 µm against 378,886 µm), and ``record`` failed on the wire length.
Commit 11159da runs that sub-make without the grade's settings, and the
second try gave the DEFs above. ``make signoff`` does not take that path,
since it builds 1.0 before the grade, so the first clone at 11914fc is
unaffected.

3 Commits
=========

Release 1.2 is commit 00a663b. It differs from 11914fc, the commit of the
``make signoff`` run, by the sub-make fix above, a reworded paragraph of
the specification, an equivalence make file that takes a later database
on request (CI's job unchanged), and the path groups' tolerance, and from
11159da, the commit of the release run, by that tolerance alone. ``make
signoff`` runs the same stages, constraints and sign-off settings at all
three, and the sign-off reads none of the changed files.
