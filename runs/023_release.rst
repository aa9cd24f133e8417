===========================
Run 023: Release 1.4
===========================

1 Release Run
=============

Release 1.4 was built from a clean clone of commit 09071f9 beside the
lock, with an empty build folder, by ``make signoff RELEASE=1.4
SIGNOFF_FLAGS=--release``. It rebuilt release 1.0's recovered DEF for the
slot (``8acd3d03``), applied the patches, synthesized the netlist
(``e3b425ef``) and laid out the power base to the DEF of run 022
(``4ba63003``), byte for byte. The sign-off of
``corregidor_mhe_1250-power`` with ``--release`` gave SIGNOFF PASS with 30
checks and nothing open, the record of run 022 compared (23 of 23
figures):

::

   PASS  power        4 of 4 items passed, 1333 s
   PASS  gatesim      24 of 24 items passed, 2689 s
   PASS  mutants      2 of 2 items passed, 2892 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS corregidor_mhe_1250-power: 30 passed; not applicable: antenna, rebuilt, levels, faults

The two layouts took 7 minutes and the sign-off 48, 55 minutes from the
empty folder to the verdict.

2 Own Checks and Hand-off
=========================

The own checks that followed in the same run failed on the path-group
report: the four ``offset_used`` registers that release 1.4 adds to the
lanes were timed but in no group. Commit cb595d6 gives them a group where
the design has them, and the run was stopped there. Make also took the
patched RTL as remade on every call, because the files that the patches
left alone kept their copy's time, and would have laid the unchanged
netlist out again; commit 187402d gives them the stamp's time. Neither
commit changes a layout input. The own checks then ran again in the same
clone at commit 187402d. Every check and self-test passed (floorplan,
Vt, clock report and arrival, path groups with the worst paths' parts,
scan shift of all 16 chains, four-state, spare check, idle power of
1.939 and 1.502 mW against limits of 4.122 and 3.922 mW, and the lockstep
comparison with release 1.3 in all twelve runs), except the enable
mutants. Their check listed the mutant patches before it wrote them, so
in the clean build it found none and failed on its own guard. Commit
b4663a3 lists them in the shell, and in the same clone all 32 were then
caught and the change without logic reported as a survivor. Release 1.4
is therefore commit b4663a3, whose layout inputs are those of 09071f9.

``make handoff RELEASE=1.4`` in the clone passed with both self-tests:
the LEF is identical to 1.0's, and every worst slack of the views is
within 1.1 ps of the sign-off's (``func`` setup at FF 185.117 against
186.188 ps).

3 Releases 1.0 to 1.3
=====================

A second clean clone of commit 09071f9, with release 1.0's build copied
from the first, rebuilt the databases of the earlier releases with ``make
release-layout``. Every DEF came out identical to its release's, as the
following table gives, so the change to ``flow/cts_repair.tcl``, which
acts only where a configuration sets ``CLK_MEMORY_FEED_BUFFER``, left
them as they were.

=============================  ===========  ===================
Database                       Run          DEF (md5, first 8)
=============================  ===========  ===================
1.0 recovered                  010          8acd3d03
1.1 broadcast ECO              011          bff94338
1.2 grade                      014          46c37afd
1.3 spare-cell base            016          4f6df8f4
1.3 job-start ECO              017          6a375f39
=============================  ===========  ===================

The unit tests of release 1.4's copy, with the wake-up cases of
``eco/power/unit.patch``, had been run only beside the RTL's writing.
Commit ccee3b6 adds them to the release's own checks (``make
power-units``), and they passed in the working tree at that commit (io,
sequencer, linear layer, lane and ring node, 5 minutes 54 seconds), after
the release run.

The whole ``make signoff`` over all six databases was not run for this
release (about five hours); releases 1.0 to 1.3 were signed off on these
same DEFs in runs 015 and 018.

4 CI
====

``.ci/run`` from a clean clone of commit b4663a3 with an empty HOME, on
an otherwise idle machine, passed in 27 minutes 16 seconds, over the
20-minute aim: the unit tests took about 8 minutes, the checks of the
testbench, design rules and mutants 11, and synthesis to global placement
with its checks, equivalence and the early sign-off 8, one after another.
From commit ccee3b6, ``.ci/run`` calls ``make -j 4 ci``, and from a clean
clone of that commit, again with an empty HOME and nothing else running,
CI passed in 14 minutes 0 seconds. No step left CI.
