=============================================
Run 034: Release 1.6, Release Run
=============================================

1 Sign-off
==========

A clean clone of commit ada3e25 beside the lock, with an empty HOME and
an empty build folder, ran ``make signoff RELEASE=1.6 THREADS=4
SIGNOFF_FLAGS=--release``. It built release 1.0's and release 1.5's DEFs
(8acd3d03 and 902c1d7d) and release 1.6's (ef32c6f2, the DEF of run 033),
and the sign-off ended:

::

   PASS  frozen       4 of 4 items passed, 149 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corregidor_mhe_compact_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every figure of run 033 again. The project's own checks passed in
the same call (floorplan, Vt mix, clock report, path groups, scan shift,
four-state simulation, clock arrival and row slacks, spares, idle power
1.923 / 1.437 mW, idle-gate mutants, reserved tracks, supply points,
congestion, area classes, unit areas and IR by rail, with their
self-tests), and ``make signoff`` ended with exit 0 after 93 minutes.

2 Hand-off
==========

``make handoff handoff-check-test RELEASE=1.6`` then failed in the same
clone: the hand-off check took its die from the settings files it was
given, which follow no include, and so checked release 1.6's views
against the 1.0 slot. Commit 25fc82f gives it the compact slot's settings
before the grade's, and the clone, brought to that commit, wrote and
checked the views again. The LEF equals release 1.5's byte for byte, and
a fresh session on the views times within 1.3 ps of the sign-off:

::

   func  SS setup     8.483     8.488    0.005  PASS
   func  FF setup   140.635   141.885    1.250  PASS
   func  FF hold     13.489    13.485   -0.004  PASS
   hand-off check: passed
   handoff: the LEF equals release 1.5's
   hand-off check refuses the wrong views

The commit changes no layout input or sign-off configuration, so the
sign-off of commit ada3e25 stands for it, and the release is commit
25fc82f.

3 CI
====

``.ci/run`` from a clean clone of commit f685775, with an empty HOME,
printed "ci: every check passed" in 7 minutes 45 seconds, with the
clone of section 2 still running the own checks beside it. It now also
runs the grade's ``--only lock,design``. Later commits change the
hand-off check's settings and documents, which CI does not run.

4 Not Run
=========

The sign-off shared the machine with three of run 032's sign-off runs, so
its times are not those of an idle machine, and the CI time was taken
with the hand-off check running beside it.
