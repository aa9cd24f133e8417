====================================================
Run 008: Overflow at Global Routing
====================================================

1 Starting Point
================

Every layout up to run 007 reached detailed routing with gcell edges over
the global router's adjusted capacity, that is over 75% of their tracks
at the platform's layer adjustment of 0.25. Rebuilt from commit a9663eb,
the layout of run 007 gave these lines after the clock tree::

   [INFO GRT-0096] M4   423688   97280   22.96%   1 / 0 / 912
   [INFO GRT-0096] M6   353340   55470   15.70%   1 / 0 / 322
   [INFO GRT-9010] 1259 gcell edges exceed the adjusted capacity by 1259 tracks; all have free tracks.

All of them were on the horizontal layers (M4 912, M6 322, M2 21 after the
first route), and most lay in the lanes east of the context memories
(x = 140 to 190 µm, y = 30 to 90 µm, upper half of the picture below). The
nets that crossed the most of them were these:

- the 128 digest output wires. ``place_pins`` had packed the east pins at
  the least pitch, so ``dout_data[0]`` to ``dout_data[127]`` took 12 µm of
  the edge (y = 45.0 to 57.2 µm). The output registers stood by the linear
  layer at x = 117 to 140 µm, so the bus crossed the lanes in one band
  about 6 µm tall.
- the read data of the context memories, which fans out to all four lanes.
  The placer had put the lanes in two columns, so the buses of lanes 0 and
  1 crossed lanes 2 and 3.
- the clock trunks. Their nets had the double-spaced rule on the upper
  half of the tree and ran through the same region.
- the lanes' own slot multiplexers and multiplier trees, which the placer
  packed at its target density of 0.60 while a third of the core stayed
  empty.

2 Attempts
==========

Each attempt ran synthesis to global routing at 4 threads from the netlist
of the frozen RTL (``make grt``). The overflow is given after the first
route and at the end of the step, after timing repair.

=======  ======================================================  ===============  ===========  ===========
Attempt  Change                                                  Overflow         Wire (µm)    Setup (ps)
=======  ======================================================  ===============  ===========  ===========
base     run 007's settings                                      1,254 / 1,259    459,960      --
A        lanes in four horizontal bands and the digest output    failed           1,954,046    -15.1
         at the east edge, as placement regions
B        east pins spread over 50 µm, output registers placed    1,024 / 762      445,073      +16.9
         beside their pins before global placement
C        B, and each lane's context write register placed at     2,170 / 836      449,887      +2.5
         the west end of its band
D        B, and the placer's routability target at 0.7           1,794 / 1,790    443,813      +17.8
E        B, and a placement density of 0.50                      590 / 546        470,813      +15.8
F        B, and one site of padding on each side of every cell   577 / 431        462,328      +16.0
G        B, and two sites of padding                             553 / 489        495,632      +15.7
H        F and E together                                        466 / 380        505,350      +23.0
I        H, and the double-spaced rule on the root net only      327 / 257        505,101      +23.0
K        I, and the first digest stage placed east of the        1,300 / 595      --           +17.7
         context memories at each bit's pin height
L        I with two sites of padding                             1,073 / 350      --           +16.5
M        I, and clock nets routed from M2 instead of M4          2,454 / 2,439    --           +16.2
N        I, and clock sink clusters of at most 20 µm             2,358 / 2,350    --           +29.5
=======  ======================================================  ===============  ===========  ===========

Setup is the flow's own worst slack after the clock tree and its repair.

Attempt A placed only named instances in the regions. After flat
synthesis most of a lane's logic has no name of its unit, and the placer
kept every cell that was not a member out of the region boxes, so the
lanes' logic ended west of the context memories and global routing failed
with 48% of the die over capacity. A first try of A had even lost the
members, because the scan swap replaces the flip-flops with new instances.
Placement regions were dropped, and so were the lane bands, which attempt C
also found worse than the placer's own arrangement.

Attempt I is taken into the flow (``flow/floorplan.tcl``,
``flow/anchors.tcl``, ``flow/config.mk``). The layout of run 009 was built
from it at 8 threads and gave the same figures::

   [INFO GRT-0096] M4   423688   107744   25.43%   1 / 0 / 238
   [INFO GRT-0096] M6   353340    67166   19.01%   1 / 0 / 81
   [INFO GRT-9011] Tightest area (82.1, 70.7) (84.4, 73.0) um: 86% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9010] 257 gcell edges exceed the adjusted capacity by 257 tracks; all have free tracks.

.. image:: 008_congestion.png

The picture shows the die with the macros in grey and a red mark on each
gcell edge over its adjusted capacity, as the router reports it after
timing repair, for run 007's settings (top, 1,129 edges) and attempt I
(bottom, 242 edges). It was drawn by ``scripts/congestion_map.py``.

3 What Is Left
==============

The target of no overflow at global routing is not met. 257 edges remain
over the adjusted capacity, each by one track, 238 of them on M4 and 81 on
M6 after the first route. Most lie in one column of a lane's slot
multiplexer at x = 171 to 184 µm, y = 40 to 80 µm, whose select nets have
26 to 33 pins over 20 µm, the rest along the root clock net and the bus
from the level memories to the digest output. What limits them is the
horizontal capacity: the die is 1.6 times as wide as it is tall, the data
flow runs west to east, and only M2, M4 and M6 carry horizontal wires
below the power grid. Spreading further (attempts G and L) and moving the
clock or the digest stage (M, N, K) each made the overflow larger.

The detailed route is clean. Every edge over the adjusted capacity still
had free tracks (GRT-9010), no region was above what detailed routing can
fill (GRT-9011), and the detailed router ended with no violation::

   [INFO DRT-0199]   Number of violations = 0.

The sign-off of run 009 then passed its routing and DRC checks on the same
layout.
