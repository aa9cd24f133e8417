===============================================
Run 026: Every Release Signed Off at One Commit
===============================================

1 Runs
======

Every release was built and signed off again at commit 3ac1a96, from two
clean clones beside the lock, each with an empty build folder, at 8
layout threads and 8 sign-off jobs. Each part is the project's ``make
signoff RELEASE=R SIGNOFF_FLAGS=--release``, which builds the layouts
that the release needs, runs its sign-off configurations and then the
project's own checks on each database. The first clone ran releases 1.0,
1.1 and 1.2 in turn, the second releases 1.3 and 1.4, side by side. The
whole ``make signoff`` runs the same parts in one call. Here they were
split over two clones so that they ended in about four hours.

Commit 3ac1a96 runs the flow's Makefile one job at a time, after CI's
``make -j 4 ci`` had stopped when that Makefile copied the detailed
placement's database before it was written. No layout input changed
since releases 1.0 to 1.4, and every DEF came out byte-identical to its
release's:

=============================  ===========  ===================
Database                       Run          DEF (md5, first 8)
=============================  ===========  ===================
1.0 recovered                  010          8acd3d03
1.1 broadcast ECO              011          bff94338
1.2 grade                      014          46c37afd
1.3 spare-cell base            016          4f6df8f4
1.3 job-start ECO              017          6a375f39
1.4 power base                 022          4ba63003
=============================  ===========  ===================

Release 1.4's netlist is again ``e3b425ef``.

2 Verdicts
==========

The verdicts and the run times of each part, from the empty folder to the
end of the own checks, are given in the following table. The two clones
shared the machine's 15 cores with other runs, so the times are longer
than those of runs 018 and 023.

=========  ==================================  ==============================  ============  ==========
Release    Configuration                       Verdict                         Own checks    Part (min)
=========  ==================================  ==============================  ============  ==========
1.0        ``corregidor_mhe``                  PASS, 29 checks, record 21/21   pass          93
1.1        ``corregidor_mhe-broadcast``        FAIL on the pending goal        pass          69
1.2        ``corregidor_mhe_1250``             PASS, 30 checks, record 21/21   pass          65
1.3        ``corregidor_mhe_1250-spares``      PASS, 30 checks, record 21/21   pass          170
1.3        ``corregidor_mhe_1250-jobstart``    PASS, 30 checks, record 21/21   pass
1.4        ``corregidor_mhe_1250-power``       PASS, 30 checks, record 23/23   pass          95
=========  ==================================  ==============================  ============  ==========

Release 1.1's one pending row (47 nets rerouted against the goal of 45,
run 011) counts as a failure under ``--release``, so its part and the
first clone's last status were not zero:

::

   FAIL  goals        8 of 9 items passed, 0 s
           fail nets_rerouted: 47 (at most 45) [open: 47 nets rerouted against 45: ...]
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF FAIL corregidor_mhe-broadcast (not signed off): 29 passed; failed: goals; not applicable: antenna, rebuilt, levels, faults

Release 1.4's figures equal run 022's: setup +10.99 ps at SS, hold
+13.48 ps, logic power 25.43 mW, 64.24 mW in all.

::

   PASS  frozen       4 of 4 items passed, 412 s
   PASS  mutants      2 of 2 items passed, 3095 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS corregidor_mhe_1250-power: 30 passed; not applicable: antenna, rebuilt, levels, faults

3 Not Run
=========

The hand-off views were not written again, since no layout or view
script changed since runs 018 and 023. Commits 3768dc8 and dbb78c4, after
this run, make the patched copies by one recipe and synchronize them by
content. In a scratch clone of commit c60c574 the three copies and their
design descriptions came out byte-identical from that Makefile and from
commit 3ac1a96's, so the layouts were not built again for them. The own checks of release 1.4 at
commit 3ac1a96 do not yet hold ``power-lockstep-linear``,
``power-survivors`` and its self-test, which commit ec3ad62 adds; they
passed in the working tree at that commit (run 025).
