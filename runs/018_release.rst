====================
Run 018: Release 1.3
====================

1 Runs
======

Run 018 built release 1.3 from a clean clone of commit 41356cc beside the
lock, with an empty build folder, at 8 layout threads. ``make signoff
RELEASE=1.3 SIGNOFF_FLAGS=--release`` built 1.0's layout for the slot (DEF
identical to run 010's), the spare-cell base (identical to run 016's) and
the job-start ECO on it (identical to run 017's, whose stage had run at 6
threads), then ran each configuration with ``--release`` and the project's
own checks on each database:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       4 of 4 items passed, 260 s
   PASS  mutants      2 of 2 items passed, 2387 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corregidor_mhe_1250-spares: 30 passed; not applicable: antenna, rebuilt, levels, faults

   PASS  lock         2 of 2 items passed, 0 s
   PASS  equiv        6 of 6 items passed, 225 s
   PASS  frozen       6 of 6 items passed, 246 s
   PASS  bench        16 of 16 items passed, 688 s
   PASS  mutants      2 of 2 items passed, 2396 s
   PASS  goals        14 of 14 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corregidor_mhe_1250-jobstart: 30 passed; not applicable: antenna, rebuilt, levels, faults

Both configurations passed with nothing open, the lock compared and the
figures of runs 016 and 017 matched. The own checks passed on both
databases, with every self-test, and the whole target ended with exit 0
after 110 minutes.

``make handoff RELEASE=1.3`` with both self-tests then passed in the same
clone in 5 minutes. The LEF is identical to 1.0's, and the views time
within 0.05 ps of the sign-off:

.. code-block:: text

   func  SS setup    10.260    10.212   -0.048  PASS
   func  FF hold     12.496    12.491   -0.005  PASS
   shift SS setup   135.982   135.982    0.000  PASS
   hand-off check: passed
   hand-off check refuses the wrong views
   hand-off timing refuses a clk of the wrong period

2 Earlier Releases
==================

A second clean clone, of commit d231382 (the same flow and constraints of
releases 1.0 to 1.2 as 41356cc), rebuilt the 1.0 database, the 1.1 ECO and
the 1.25 GHz grade of release 1.2 in 7 minutes, with DEFs identical to
runs 010, 011 and 014 (md5 8acd3d03, bff94338, 46c37afd). The whole ``make
signoff`` over all five databases was not run for this release; releases
1.0 to 1.2 were signed off on those same DEFs in run 015.

3 CI
====

``.ci/run`` passed from a clean clone of commit d231382 with an empty
HOME in 23 minutes 54 seconds, while two sign-offs, the own checks and a
rebuild loaded the machine. That is over the 20-minute aim. The job-start
ECO's bench (51 s), the design checks of the two new configurations
(about 15 s) and the patched ring node's unit test are the new steps. An
unloaded run was not timed.
