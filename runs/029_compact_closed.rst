==============================================
Run 029: Release 1.5 in the Compact Slot
==============================================

1 Layout
========

Release 1.5 is release 1.4's netlist laid out in the outline that run 028
chose, 183.392 x 114.480 µm, with ``make RELEASE=1.5`` at 8 threads in
``build/compact`` (commit 062aed5, whose layout inputs no later commit
changes). The layout places 60,379 cells, 1,036 of them spares (1.72%,
farthest cell 16.98 µm from an island), and takes 8 minutes 49 seconds from
synthesis to the recovered database. The global route ends with 3,151
gcell edges over the adjusted capacity, all with free tracks, and the
tightest area at 95% of what detailed routing can fill. The re-route of
``make congestion-regions`` gives 2,814 edges (M2 198, M4 1,712, M6 915)
and, by region, 409 gcells under the SRAM row, 549 in the channels, 164
in the context column and 1,069 among the lanes. Detailed routing ends
with no violation. The picture shows the signed-off layout
(``make layout-image RELEASE=1.5``).

.. image:: ../doc/layout_compact.png

2 Clock Tree
============

Release 1.4's tree plan was kept (coarse gates near the root, no root
buffer, BUFx16f drivers for the macros' clock buffers). On the trials the
port registers spread 19 to 23 ps at SS, where the top level allows 16.7:
the digest input registers nearest the clock port arrived about 15 ps
before the rest, and those behind the sequencer's coarse gate about 10 ps
after. A first try at the clock tree stage (trial T21) sized the leaves of
the port registers by their arrival on the placement's estimate. It picked
the wrong leaves and widened the spread to 23.5 ps, so it was dropped. The
ECO stage now reads the arrivals on the extracted parasitics and puts a
BUFx2 in front of each leaf whose port registers arrive more than 5 ps
before their mean (``flow/eco_port_leaves.tcl``):

::

   ECO clock leaf: clkbuf_leaf_5_clk delayed by clkbuf_port_delay9450, 13 port registers at -18.0 ps from their mean
   ECO clock leaf: clkbuf_leaf_7_clk delayed by clkbuf_port_delay9454, 13 port registers at -18.1 ps from their mean
   ECO clock leaves: 6 of 38 delayed, port registers' mean 268.4 ps

The shorter tree changes the figures of the project's clock report at SS
(flow extraction) as the following table gives.

================================  ===========  ===========
Figure                            Release 1.4  Release 1.5
================================  ===========  ===========
``clk`` tree buffers              847          637
Levels                            8            8
Mean at the flip-flops (ps)       342.3        338.6
Mean at the port registers (ps)   339.1        337.1
Port-register spread (ps)         16.7         9.7
Global skew (ps)                  49.9         47.9
Mean at the macro clock pins      355.5        351.1
``ring_clk`` mean (ps)            81.2         75.2
================================  ===========  ===========

At FF the means are 191.4 ps at the flip-flops and 192.0 ps at the port
registers, against 192.8 and 194.0 ps, so ``make clock-arrival
RELEASE=1.5`` passes: no mean later than release 1.4's, spread within
16.7 ps. A quarter of the tree's buffers go with the shorter wires, and the
mean arrival falls by only 4 ps, because the coarse gates still stand
between the root and most flip-flops.

3 Sign-off
==========

``signoff run signoff/corregidor_mhe_compact.toml -j 8 --record`` gave
SIGNOFF PASS with 29 checks in 41 minutes:

::

   PASS  frozen       2 of 2 items passed, 270 s
   PASS  slack        36 of 36 items passed, 294 s
   PASS  clocks       16 of 16 items passed, 974 s
   PASS  power        4 of 4 items passed, 1838 s
   PASS  drc          3 of 3 items passed, 2046 s
   PASS  ir           2 of 2 items passed, 2096 s
   PASS  mutants      2 of 2 items passed, 2463 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS corregidor_mhe_compact: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table held the ports and the pin order of every edge to
release 1.4's DEF with no change. The die goals read 20,994.7 µm² (at
most 26,000) and 1.602:1. The release is compared with release 1.4 (run
022) in the following table.

=================================  =================  =================
Figure                             Release 1.4        Release 1.5
=================================  =================  =================
Die                                31,174 µm²         20,995 µm²
Core, starting utilization         30,390 µm², 48.5%  20,355 µm², 72.5%
Cell area (sign-off)               9,669 µm²          9,573 µm²
Wire length                        404,125 µm         352,129 µm
Setup, ``func`` SS                 +11.0 ps           +12.6 ps
Hold, FF (SS)                      +13.5 (+41.3) ps   +13.1 (+39.5) ps
Setup, ``shift`` SS                +193.7 ps          +132.5 ps
Mean ``clk`` arrival, sign-off     344.3 / 195.0 ps   335.7 / 189.7 ps
Port skew at most                  8.8 ps             7.0 ps
Logic power, workload              25.43 mW           25.27 mW
Clock network power                4.03 mW            3.75 mW
Power with macros (estimate)       64.24 mW           64.08 mW
IR drop, VDD / VSS                 1.28% / 1.41%      1.44% / 1.37%
Throughput                         605 cycles         605 cycles
Coverage, lines / branches         99.8% / 99.5%      99.8% / 99.5%
Mutants caught                     27/30, 17/20       27/30, 17/20
Global route, edges over adjusted  327 (run 022)      3,151
=================================  =================  =================

The survivors of the mutant check are release 1.4's six (numbers 1, 4, 9,
99, 100 and 105), which ``make power-survivors`` covers on release 1.4's
RTL, unchanged here. The rtl check rests 5 of 36,268 compare points on
random cycles (``u_linear.u_input.nibble_q``), as in release 1.4. The IR
drop rises on VDD with a third more power density, and its worst point
stays at a context memory, whose power is the specification's estimate.

4 Margins by Path Group
=======================

``make path-groups RELEASE=1.5`` times the final layout on the sign-off's
parasitics in the sign-off's timer, one corner and mode a session. The
groups below 20 ps of setup at SS in either release are compared with
release 1.4's table (run 022) in the following table, in ps, as
``scripts/group_worst.py`` reads the two releases' sign-off sessions
(``path_groups/func_SS_signoff.tsv`` and ``func_FF_signoff.tsv``).

========================  ========  ========  ========
Group, setup at SS        1.4       1.5       change
========================  ========  ========  ========
linear layer              11.0      14.6      +3.6
``dout_ready`` load, pop  12.0      12.6      +0.6
clock gate enables        12.4      18.3      +5.9
lane 3 product            13.0      12.6      -0.4
sequencer, tree walk      12.6      19.6      +7.0
lane 6 step sum           13.5      13.9      +0.4
lane 7 fold sum           14.2      15.3      +1.1
lane 5 reduced u, base    14.6      15.4      +0.8
``din``                   30.6      15.1      -15.5
lane 2 partial products   15.2      15.2      +0.0
lane 4 reduction factor   16.5      18.4      +1.9
lane 8 select, writeback  19.0      17.7      -1.3
input unit                17.8      20.7      +2.9
========================  ========  ========  ========

The lane loop and the linear layer hold their margins or gain a little,
since their wires are shorter. The digest input loses 15.5 ps on its
worst path (``din_data[51]`` to its input register): 7.0 ps more cell
delay on a path of two cells instead of three, 4.6 ps of capture clock
earlier against the port budget's reference, and 1.4 ps of wire. The
groups below 22 ps of hold at FF are given in the following table, in
ps.

==================  ========  ========  ========
Group, hold at FF   1.4       1.5       change
==================  ========  ========  ========
scan chains         13.7      13.1      -0.6
ring in             13.5      13.2      -0.3
``u_level0`` write  16.1      27.5      +11.4
``u_level1`` write  25.7      18.3      -7.4
linear layer        20.3      18.5      -1.8
``u_leaf1`` write   25.2      20.2      -5.0
``u_leaf0`` write   26.6      21.5      -5.1
==================  ========  ========  ========


No group falls below the flow's 10 ps hold margin plus the 3 ps that the
extraction adds, and the write paths into the level memories trade margin
with the new channel lengths.

5 Area and Vt Mix
=================

The cell area by class (``make area-classes``) of both final layouts is
given in the following table in µm².

===================  ===========  ===========
Class                Release 1.4  Release 1.5
===================  ===========  ===========
synthesized logic    8,628.9      8,582.8
repair and hold      746.5        721.4
clock tree           178.5        153.7
tap cells            107.7        81.2
spares               114.9        114.9
cells                9,776.5      9,653.9
===================  ===========  ===========

The smaller outline saves 123 µm² of cells: fewer tap cells in fewer and
shorter rows, 210 fewer tree buffers and a little less repair. The Vt mix
of the final netlist (``make vt-report``) is SLVT 1.4%, LVT 4.1% and RVT
94.5% with 15.5 µW of leakage at TT, 25 C (31.7 µW in the closed database
before recovery), against SLVT 0.9%, LVT 3.4%, RVT 95.7% and 13.2 µW
(22.7 µW) in release 1.4.
