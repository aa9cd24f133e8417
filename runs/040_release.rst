================================================
Run 040: Release 1.7 Release Run and CI
================================================

1 Release Run
=============

A clean clone of commit d89aead, which records run 039's figures, beside
the lock, with an empty HOME and an empty build folder, ran ``make
signoff RELEASE=1.7 THREADS=12 SIGNOFF_FLAGS=--release`` in 74 minutes.
It rebuilt DEF 2861ca2b, and every own check passed (exit 0):

::

   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS corregidor_mhe_1250-ready: 30 passed; not applicable: antenna, rebuilt, levels, faults

2 CI
====

``.ci/run`` from a clean clone of commit 1ad16e0 with an empty HOME ended
with "ci: every check passed" in 19 minutes 10 seconds, beside run 039's
sign-off, so the time is not that of an idle machine. The delivered
releases 1.6 and 1.7 were placed, early-checked and proved side by side
after release 1.0's placement. Later commits change documents only.

3 Not Run
=========

CI was not timed on an idle machine at this commit. The whole ``make
signoff`` of both delivered releases was not run in one call.
