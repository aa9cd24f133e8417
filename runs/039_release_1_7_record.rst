================================================
Run 039: Release 1.7 Record Sign-Off
================================================

1 Run
=====

A clean clone of commit 745fe2c beside the lock, with an empty HOME and
an empty build folder, ran ``make signoff RELEASE=1.7 THREADS=12
SIGNOFF_FLAGS=--record``. It built release 1.0's layout for the slot
and release 1.7's layout to DEF 2861ca2b, the same as run 038's, signed
it off and ran the own checks, in 89 minutes beside a CI run for part of
it. The verdict:

::

   PASS  slack        36 of 36 items passed, 364 s
   PASS  frozen       4 of 4 items passed, 462 s
   PASS  drc          3 of 3 items passed, 2018 s
   PASS  mutants      2 of 2 items passed, 2181 s
   PASS  ir           2 of 2 items passed, 2468 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS corregidor_mhe_1250-ready: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

``runs/signoff.csv`` takes the 21 figures (commit d89aead).

2 Figures
=========

The figures of release 1.7 are given against release 1.4's (run 022) in
the following table.

===================================  ==================  ==================
Figure                               1.4 (run 022)       1.7
===================================  ==================  ==================
Setup, ``func`` SS (ps)              +11.0               +11.7
Setup, ``shift`` SS (ps)             +193.7              +177.1
Hold, FF / SS (ps)                   +13.5 / +41.3       +13.5 / +41.4
Logic power, workload (mW)           25.43               25.19
Idle, RUN at 1 / 0 (mW)              1.939 / 1.502       1.890 / 1.470
IR drop, worse rail                  1.41%               1.41% (VSS)
SLVT / RVT                           0.9% / 95.7%        1.3% / 95.3%
Leakage, recovered / closed (µW)     13.2 / 22.7         15.0 / 26.5
Placed cells                         61,221              61,824
Spares, farthest cell (µm)           1.69%, --           1.68%, 22.51
Edges over adjusted capacity         327                 230
===================================  ==================  ==================

The worst setup group is lane 3's product (+11.7 ps), then the linear
layer (+13.0 ps), and ``din``, which holds the ``din_valid`` to
``din_ready`` path of the mend, has +13.7 ps (``make path-groups``). The
own checks passed: clock arrival (-0.6 / -5.1 ps at SS and +6.4 / +5.1
ps at FF from 1.0's, flip-flops / port registers), the spare check, the
Vt report, the idle power at both states with its self-test, 32 idle-gate
mutants of the mended copy caught, the scan shift simulation, the
four-state simulation, ``ready-units``, ``ready-closing`` at 800 ps and
``ready-closing-test``, which failed the unmended port as it must. The
edge count comes from the global route's log, where release 1.4's
rebuilt layout reads 290 in the same line.

3 Hand-off
==========

In the same clone, ``make handoff handoff-check-test RELEASE=1.7``
passed. The LEF equals release 1.0's byte for byte, and the views'
worst slacks lie within 0.66 ps of the sign-off's (``func`` FF setup
168.9 against 168.2 ps).

4 Not Run
=========

``make joint-inputs`` and ``make ir-rails`` are not own checks of this
release and were not run. The port-register spread (23.1 ps at SS and
14.6 ps at FF in the project's report, 13.2 ps in the sign-off's skew
check) has no limit in this slot beyond the sign-off's.
