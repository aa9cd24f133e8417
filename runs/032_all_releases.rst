=========================================================
Run 032: Releases 1.0 to 1.5 Signed Off Again
=========================================================

1 Run
=====

Release 1.5 moved the supply points of the sign-off configurations into a
file per slot, so the configurations of releases 1.0 to 1.4 changed and
were signed off again here. A clean clone of commit 2096661 beside the
lock, with an empty HOME, built every release's layout with ``make
release-layout RELEASE=R THREADS=8`` (and ``LAYOUT=8_recover`` for
release 1.3's base), then ran ``signoff run signoff/NAME.toml -j 3
--release`` for each of the seven configurations, four at a time and then
three, beside the grade's own runs. Every DEF came out byte-identical to
its release's:

::

   8acd3d036073c9eea3f64b175fe62690  build/flow/.../8_recover.def          (1.0)
   bff943389f65d74a6d3857b7dbfe4e7c  build/flow/.../9_broadcast.def        (1.1)
   46c37afda02e40fcc82fc4a4f47ee902  build/grade1250/.../8_recover.def     (1.2)
   4f6df8f4d7c33629f6f37fdf5a2db512  build/spares1250/.../8_recover.def    (1.3 base)
   6a375f39369e5f2070b51fb358c57cdf  build/spares1250/.../9_jobstart.def   (1.3)
   4ba6300333a5bd4ab6b66992af590858  build/power1250/.../8_recover.def     (1.4)
   902c1d7d4f0cf71f573ac4fc5effec6e  build/compact/.../8_recover.def       (1.5)

A second clean clone, of commit 3238f01, which holds release 1.6's last
layout input, rebuilt the same seven DEFs and release 1.6's (ef32c6f2).
Later commits change no layout input.

2 Verdicts
==========

The verdicts are given in the following table, with the figures that
each run compared with ``runs/signoff.csv`` (``record``, every item within
2%).

============================  ==========  ========  =========  ========  ==========
Configuration                 Verdict     Setup     Hold (ns)  Power     Time
                                          (ns)                 (mW)
============================  ==========  ========  =========  ========  ==========
corregidor_mhe                PASS (29)   +0.0096   +0.0119    62.46     99 min
corregidor_mhe-broadcast      FAIL        +0.0096   +0.0119    62.47     101 min
corregidor_mhe_1250           PASS (30)   +0.0131   +0.0122    69.43     99 min
corregidor_mhe_1250-spares    PASS (30)   +0.0107   +0.0125    69.21     99 min
corregidor_mhe_1250-jobstart  PASS (30)   +0.0103   +0.0125    69.21     81 min
corregidor_mhe_1250-power     PASS (30)   +0.0110   +0.0135    64.24     88 min
corregidor_mhe_compact        PASS (30)   +0.0126   +0.0131    64.08     83 min
============================  ==========  ========  =========  ========  ==========

``corregidor_mhe-broadcast`` failed only its one pending row under
``--release``, as in run 026:

::

   FAIL  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 47 (at most 45) [open: 47 nets rerouted against 45: ...]

3 Not Run
=========

The project's own checks of releases 1.0 to 1.4 were not run again. This
session changed some of their scripts (the path-group groups of the scan
ports, the row slacks of the clock-arrival check, the floorplan check's
limits file), and those changes were run on release 1.5 alone: ``make
path-groups``, ``make joint-inputs-paths`` and its test passed on the
working tree's rebuilt 1.5 layout, and the floorplan check with its
self-test cases passed when run directly with the recipe's arguments.
The clock-arrival script gave byte-identical output to the earlier one on
the reports of releases 1.0 to 1.5. The hand-off views were not written
again. The runs shared the machine with up to three other sign-off runs,
so their times are not those of an idle machine.
