=====================================================
Run 037: Release 1.6 with the Mended Port, Release Run
=====================================================

1 Sign-off
==========

A clean clone of commit 35c56e7 beside the lock, which holds run 036's
figures in ``runs/signoff.csv``, ran ``make signoff RELEASE=1.6 THREADS=12
SIGNOFF_FLAGS=--release`` with an empty HOME and an empty build folder.
It rebuilt release 1.0's, release 1.5's and release 1.6's DEFs (8acd3d03,
902c1d7d and 570ad116, the DEF of run 036), and the sign-off ended:

::

   PASS  frozen       4 of 4 items passed, 284 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corregidor_mhe_compact_1333: 30 passed; not applicable: antenna, rebuilt, levels, faults

with every figure of run 036 again. The project's own checks passed in the
same call with run 036's figures (clock arrival 338.7 / 194.2 ps and row
slacks from +8.0 ps, spares 1.67%, idle power 1.985 / 1.527 mW, IR by
rail, the closing-leaf tests and the rest with their self-tests), and
``make signoff`` ended with exit 0 after 77 minutes.

2 Hand-off
==========

``make handoff handoff-check-test RELEASE=1.6`` in run 036's clone (the
same DEF) wrote and checked the views. The LEF equals release 1.5's byte
for byte, and a fresh session on the views times within 3.7 ps of the
sign-off:

::

   func  SS setup     9.634     9.773    0.139  PASS
   func  FF hold     13.276    13.273   -0.003  PASS
   shift SS hold     43.730    47.369    3.639  PASS
   hand-off check: passed
   handoff: the LEF equals release 1.5's
   hand-off check refuses the wrong views

3 CI
====

``.ci/run`` from a clean clone of commit 36674d5, with an empty HOME, on
an otherwise idle machine, printed "ci: every check passed" in 16 minutes
51 seconds. From commit b3839b8 it took 17 minutes 44 seconds with run
036's sign-off at 12 threads beside it. CI now places release 1.6 through global
placement with its own settings (``ci-delivered``), runs its early check
with ``signoff/corregidor_mhe_compact_1333.toml``, proves its placed
netlist equal to its RTL, runs its bench, its unit tests and the
closing-leaf test with its self-test. A run from commit 68716c4, with the
first form of the mend, took 16 minutes 43 seconds beside another
sign-off. Later commits change documents, the Commands and
tools' READMEs and the text of the global-route row of ``signoff/pending``.
Commit f5b2512 moves the ECO's port-register search into
``flow/port_registers.tcl``, shared with ``port-leaf-target``, and the
ECO and recovery of releases 1.5 and 1.6 rebuilt from it byte-identical
(902c1d7d, 570ad116). Commit 331f6d3 runs the copies' unit tests by one
step and builds the unmended copy with ``patched_copy``; ``ready-units``,
``ready-closing``, ``ready-closing-test`` and ``power-units`` pass on it.
``.ci/run`` from a clean clone of commit 331f6d3, with an empty HOME, on an
otherwise idle machine, then printed "ci: every check passed" in 13
minutes 34 seconds.

4 Not Run
=========

CI meets the 20-minute aim with 3 to 6 minutes to spare between runs,
since release 1.6's placement waits for release 1.0's checks and layout. The hand-off views were written in run 036's clone, not in
this one, from the same DEF.
