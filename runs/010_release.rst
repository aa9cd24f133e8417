====================
Run 010: Release 1.0
====================

1 Runs
======

Run 010 built the block from a clean clone of commit e4b1b73, with an
empty build folder, by ``make signoff`` at 8 threads. Synthesis to the
recovered GDS took 2 minutes 20 seconds, the sign-off 35 minutes and the
project's own checks 9 minutes, while CI ran from another clone beside it.
The recovered DEF is identical to that of run 009, and so is every figure
of the sign-off's report but the simulation time::

   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corregidor_mhe: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults

The clone stood outside the project's folder, where the sign-off finds no
lock to compare, so ``lock`` did not apply. The run of ``--release`` below
compared it.

``make handoff``, ``make handoff-check-test`` and ``make
handoff-timing-test`` then ran in the same tree at commit 377cb1c. That
commit changes only the hand-off rules, which had let make delete the two
SPEF files as intermediate files, the hand-off check, the picture script
and documents, so the layout, its sign-off and the project's own checks
are those of 377cb1c as well. All hand-off checks passed, the views'
timing matched the sign-off's worst slack within 0.02 ps in both modes at
SS and FF, and each self-test refused its bad input.

``signoff run signoff/corregidor_mhe.toml --release -j 8`` ran last, at
commit 377cb1c on the layout of run 010, from a clone beside the lock::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS corregidor_mhe: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

It took 34 minutes, and nothing was open.

2 Contents of the Release
=========================

``make handoff`` wrote the following files into ``build/handoff/``.

==================================  ===============================================
File                                Contents
==================================  ===============================================
``corregidor_mhe.gds``              recovered layout, the six macros as empty cells
``corregidor_mhe.lef``              abstract with the reserved M7 tracks open
``corregidor_mhe_SS.lib``           timing model at SS, 0.63 V, 100 C
``corregidor_mhe_FF.lib``           timing model at FF, 0.77 V, 0 C
``corregidor_mhe.v``                recovered netlist with the scan chains
``corregidor_mhe_SS.spef``,         the sign-off's extraction, one for all corners
``corregidor_mhe_FF.spef``
``corregidor_mhe_func.sdc``,        mode constraints with every value resolved
``corregidor_mhe_shift.sdc``
``corregidor_mhe_vt.txt``           Vt mix and leakage of both databases at TT
==================================  ===============================================

The Vt report of the release gives these lines::

   Layout: 7_eco.odb
   RVT         49191    84.2%          6.437    19.4%
   LVT          6465    11.1%          4.480    13.5%
   SLVT         2790     4.8%         22.225    67.1%
   Cells       58446                  33.143
   Not held: SLVT 4.8% (limit at most 35%), RVT 84.2% (limit at least 30%)

   Layout: 8_recover.odb
   RVT         56746    97.1%          6.994    57.7%
   LVT          1164     2.0%          0.903     7.4%
   SLVT          536     0.9%          4.232    34.9%
   Cells       58446                  12.130
   Macros          6                 773.400
   PASS SLVT 0.9% (at most 35%), RVT 97.1% (at least 30%)

Leakage is in µW at TT, 25 C, without taps, fillers and decap cells. The
macros' leakage comes from their typical-only views and is an estimate.

3 Open at Release
=================

The release has no row in ``signoff/pending`` or ``tb/pending``. The
following stay open, as the README lists them: the global route ends with
257 gcell edges one track over the adjusted capacity (run 008), three
mutants survive the block's testbench (run 021), the figures through the
macros are estimates, and the scan shift simulation has no delays.
