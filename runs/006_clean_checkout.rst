========================================
Run 006: make signoff from a clean tree
========================================

1 Run
=====

The work tree of run 005b was copied without its build folder, beside a copy
of the shared folder, and ``make signoff`` ran there on 8 cores. It rebuilt
every stage from synthesis to the recovered GDS in 2 min 30 s, ran the whole
sign-off in both modes, then the project's own checks. It took 37 min in all.

2 Result
========

The stages gave the same figures as run 005b, line for line in the ECO and
recovery logs, so the flow is repeatable. The sign-off read::

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS corregidor_mhe: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, faults

The project's checks gave the results in the table below.

=================  ========  ================================================
Check              Result    Figure
=================  ========  ================================================
Floorplan          pass      utilization 48.07%, 16 chains, 1,164 reserved
                             M7 tracks
Vt mix             pass      SLVT 1.0%, RVT 96.6%
Clock report       measured  clk 332 to 390 ps at SS, 181 to 215 ps at FF
Scan shift         fail      ``scripts/scan_shift_sim.sh`` does not exist
Four-state run     fail      the simulator script had no ``--xcheck`` run
=================  ========  ================================================

The target therefore ended with an error, as it must while the two
simulations are missing. ``make handoff`` then wrote the hand-off views in
11 s, and ``make layout-image`` the README picture (169 kB).

3 Work tree
===========

The work tree's own build was then made again after the last edits to the
flow's comments, with the same figures, and its sign-off read
``SIGNOFF PASS`` with 29 checks and ``record`` 20 of 20, in 32 min.
