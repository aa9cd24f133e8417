=============================
Run 030: Release 1.5
=============================

1 First Release Run
===================

A clean clone of commit 957553c beside the lock, with an empty HOME and
an empty build folder, ran ``make signoff RELEASE=1.5
SIGNOFF_FLAGS=--release`` at 8 threads. make built release 1.0's
recovered layout (the slot DEF, 8acd3d03) and release 1.5's layout, whose
DEF came out byte-identical to run 029's (902c1d7d). The sign-off then
failed one check:

::

   ERROR frozen       0 of 1 items passed, 0 s
           error run: frozen.start: there is no file build/power1250/results/asap7/corregidor_mhe/base/8_recover.def
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL corregidor_mhe_compact (not signed off): 29 passed; failed: frozen; not applicable: antenna, rebuilt, levels, faults

The frozen table holds the ports and pin order to release 1.4's DEF,
which ``make signoff RELEASE=1.5`` did not build. Every other check
passed with the figures of run 029, and the record matched all 21
figures. The run took 50 minutes and was stopped in its own checks.
Commit 16bee17 makes ``release-layout`` build release 1.4's DEF for
release 1.5, as the grade builds 1.0's slot DEF, and changes no layout
input.

2 Release Run
=============

The clean clone was brought to commit 16bee17, whose differences from
957553c are in the Makefile, the hand-off check and documents, and ran the
same command again with the same empty HOME. make built release 1.4's
recovered layout, whose DEF came out byte-identical to its release's
(4ba63003), and left release 1.5's as it was (902c1d7d). The sign-off gave
SIGNOFF PASS with nothing open:

::

   PASS  frozen       2 of 2 items passed, 223 s
   PASS  slack        36 of 36 items passed, 268 s
   PASS  clocks       16 of 16 items passed, 873 s
   PASS  power        4 of 4 items passed, 1664 s
   PASS  drc          3 of 3 items passed, 1725 s
   PASS  ir           2 of 2 items passed, 1878 s
   PASS  mutants      2 of 2 items passed, 2377 s
   PASS  goals        7 of 7 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corregidor_mhe_compact: 30 passed; not applicable: antenna, rebuilt, levels, faults

Every figure equals run 029's. The own checks of ``make own-checks
RELEASE=1.5`` then passed with their self-tests: floorplan (72.47%
starting utilization, 382 pins moved as two groups), Vt report (SLVT
1.4%, RVT 94.5%), clock reports, clock arrival (port registers spread
9.7 ps at SS), path groups, scan shift through all 16 chains, the
four-state simulation, spare check, idle power (1.8811 mW with RUN at 1
and 1.4830 mW with RUN at 0, against limits of 4.1224 and 3.9224 mW), all
32 idle-gate mutants caught, reserved M7 tracks, supply points,
congestion by layer and region, and area by class. The whole ``make
signoff RELEASE=1.5`` took 70 minutes at 8 threads.

``make handoff handoff-check-test handoff-timing-test RELEASE=1.5`` then
passed in the same clone in 7 minutes. The LEF is 183.392 x 114.480 µm
with 382 signal pins as the placed DEF has them, 956 reserved M7 tracks
open and 1,910 others blocked. The views time within 2.6 ps of the
sign-off, as the following table gives in ps.

=====  ======  =====  ========  ========
Mode   Corner  Check  Sign-off  Views
=====  ======  =====  ========  ========
func   SS      setup  12.607    10.018
func   SS      hold   39.544    39.570
func   FF      setup  181.535   181.463
func   FF      hold   13.060    13.059
shift  SS      setup  132.548   132.548
shift  FF      hold   13.060    13.059
=====  ======  =====  ========  ========

3 Releases 1.0 to 1.4
=====================

A clean clone of commit 8f9feaa, with release 1.5's flow and the shared
supply-point file in place, rebuilt ``make release-layout`` for releases
1.0 to 1.4 in 17 minutes with an empty HOME. Every DEF came out
byte-identical to its release's: 8acd3d03 (1.0), bff94338 (1.1), 46c37afd
(1.2), 4f6df8f4 (1.3 base), 6a375f39 (1.3 job start) and 4ba63003 (1.4).
Those releases were not signed off again. Their configurations take the
1.0 slot's supply points from ``signoff/corregidor_mhe_slot_supply.toml``,
whose 84 VDD and 60 VSS points ``make supply-points-test`` finds equal to
the generator's, and the later commits change no layout input.

4 CI
====

``.ci/run`` ran from a clean clone of commit 01db6e3 beside the lock, with
an empty HOME and nothing else running on the machine, and ended with
``ci: every check passed`` in 13 minutes 9 seconds (788 s), against the
20-minute aim. CI now also runs the compact configuration's lock and
design checks (7 s):

::

   PASS  lock         3 of 3 items passed, 0 s
   PASS  design       14 of 14 items passed, 7 s
   SIGNOFF PARTIAL corregidor_mhe_compact (not signed off): 2 passed; not run: ...
   ci: every check passed

   real	13m8.577s
