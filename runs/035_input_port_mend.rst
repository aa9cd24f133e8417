==================================================
Run 035: Input Port Mend in Release 1.6, Layouts
==================================================

1 Fault and Mend
================

Releases 1.0 to 1.5, and release 1.6 as first delivered (commit
25fc82f), counted a high ``din_ready`` as a transfer in the input port's
leaf count and skid-full term. With exactly one leaf left
before the loading fill closed, ``din_ready`` toggled every cycle, even
with ``din_valid`` low, and a sender whose offers fell in the low cycles
was never served. The mend counts ``din_ready`` and ``din_valid``
together (``eco/din_ready/rtl.patch``, applied after release 1.4's
patches), and release 1.6 is laid out again from it in
``build/compact1333``, at 8 threads. The new unit rounds and the bench's
``closing_leaf`` test fail on release 1.4's port in every case and phase
and pass on the mended one (``make ready-closing-test``).

2 First Form
============

The first form of the mend (commit 75cdf98) formed both outcomes of the
ready register from registered state and let ``din_valid`` select one.
Its layout met the clock from the first stage, but the leakage recovery
stopped on FLW-906:

::

   _076799_/A                            320.00  367.10  -47.10 (VIOLATED)
   [ERROR FLW-0906] leakage recovery: slew or capacitance limits broken by the swaps

One swap had weakened the driver of a long net with slack to spare. The
recovery now keeps each swap only where the slew and load violation
counts stay at their starting values (commit bbf08ab). Releases 1.0 and
1.5 rebuilt with it byte-identical (8acd3d03, 902c1d7d), and release 1.6
kept one cell more at LVT. The sign-off's slack and electrical checks then
passed with setup +7.6 ps and hold +12.4 ps, the ``din_valid`` to
``din_ready`` path at +8.6 ps through five cells. CI's new placement
steps for release 1.6 took 3 min 26 s, the early check PARTIAL with its
five checks passed, and the placed netlist was proven equal to its RTL in
44 s.

A record sign-off from a clean clone of commit e871f0b gave SIGNOFF PASS
(28 checks, the lock not applicable outside the project's folder) in
81 minutes, and every own check passed except the clock in the row:

::

   FAIL SS mean clk arrival at the port registers 348.8 ps, 11.7 ps from 337.1
   FAIL SS port-register spread of clk 17.6 ps, wider than 16.7
   FAIL SS setup slack of din in the row -4.1 ps, sign-off 7.6 ps less shift 11.7 ps

3 Cause
=======

Release 1.6's first layout (commit 4ea6bfb, rebuilt to its DEF ef32c6f2
for the comparison) and release 1.5's were read beside the new one. The
tree is the same down to the dout unit's gate (250.9 against 249.3 ps at
SS), and the 388 port registers under it arrive 11.7 ps later. The tree
builder had clustered them under BUFx8 leaves of about 20 registers where
release 1.5 has BUFx16f leaves of about 38, and the whole layout was
longer.

==============================  ==============  ==============  ==============
Figure                          1.5             1.6 first       first form
==============================  ==============  ==============  ==============
HPWL after global placement     281,889 um      279,230 um      308,374 um
Tree latency at the builder     326.7-362.5 ps  336.9-359.9 ps  356.0-392.1 ps
Clock buffers                   625             647             740
Port registers, SS / FF         337.1 / 192.0   333.4 / 188.8   348.8 / 199.0
==============================  ==============  ==============  ==============

Two changes were tried on that layout and dropped. The port-leaf ECO drew
its leaves to release 1.5's port registers (363.3 ps SS late, 177.6 ps FF
early in the ECO's own measure, ``make port-leaf-target RELEASE=1.5``)
and sized 50 leaves up one step, but the port registers stayed at
374.5 ps in that measure and spread 24.7 ps at SS, because each larger
leaf loaded the buffer above it by as much as it gained. A third trunk
level of BUFx24 made them later again (354.0 ps at SS, spread 18.9 ps) and
left setup +1.2 ps after the recovery.

4 Two-Term Form
===============

The mend was written again as the smallest change to release 1.4's port,
``din_ready & din_valid`` in place of ``din_ready`` in the two terms
(commit 797ef06). It is the same function. Its layout gave HPWL
299,144 um, the builder's latency 342.4 to 364.6 ps with 738 buffers, and
on the recovered database (DEF 570ad116):

::

   Mean arrival at the port registers: clk 338.7, ring_clk 77.2     (SS, spread 10.1 ps)
   Mean arrival at the port registers: clk 194.2, ring_clk 41.7     (FF, spread 8.4 ps)
   figures: period_ns=0.75 setup_slack_ns=0.009634 hold_slack_ns=0.013276

The ``din_valid`` to ``din_ready`` path is the worst at +9.6 ps. The unit
tests, ``closing_leaf`` and its test without the mend passed on it, and
the grade's bench gave 605 cycles per compression. Run 036 signs it off.

5 Not Run or Weak
=================

The choice between the two forms of the mend rests on one layout of
each, and the layouts of this grade move by more than the row's margins
from small changes of the netlist (run 031), so the next change of the
grade's netlist can fail the row's clock rules again. The trials of
section 3 were timed in sessions of the project's clock report and of
scripts kept outside the repository, beside the committed
``port-leaf-target``.
