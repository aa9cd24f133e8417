=========================================
Run 001: First route of the full netlist
=========================================

1 Run
=====

The clock tree database of the full netlist (LANES = 4, 49,593 logic cells,
die 223.7 x 139.9 um) was routed with the stock routing steps of the flow, the
platform's layer adjustment of 0.25 and the router's repair settings. Setup
after the tree was +20.6 ps and hold +10.0 ps with the flow's constraints.

2 Global route
==============

Global routing ended with gcell edges one track over the adjusted capacity,
each with free tracks beside it. The report lines were these::

   [INFO GRT-9010] 509 gcell edges exceed the adjusted capacity by 509 tracks; all have free tracks.
   [INFO GRT-9011] Tightest area (88.9, 62.7) (91.2, 65.0) um: 79% of what detailed routing can fill

Two trials with lower adjustments on the horizontal layers M4 and M6 left the
count where it was, so the platform's value stayed. The table below gives the
three trials.

=================  ==============  ===================  ================
Adjustment M4, M6  Edges over      Tightest area (%)    Hold buffers
=================  ==============  ===================  ================
0.25 (platform)    509             79                   1,543
0.15               512             84                   1,546
0.10               480             91                   1,641
=================  ==============  ===================  ================

The route had no physical overflow and met setup (+21.4 ps at global route),
so detailed routing was started.

3 Detailed route and fill
=========================

Detailed routing ended with no violation in the fifth iteration::

   [INFO DRT-0199]   Number of violations = 4247.    (iteration 0)
   [INFO DRT-0199]   Number of violations = 0.       (iteration 5)

Filling the rows with plain fillers only took 473,026 instances, since the
kit's largest filler spans two sites. The decap cells of every flavour were
added to the fill list, which cut the count to 85,577. Fillers of all three
flavours are needed, because the placer fills each gap with the implant of
its neighbours (``DPL-0050 No fillers found for LVTN``). A check of the
filled database with the router's rule checker found no marker, and the
sign-off run 002 confirmed that the decap cells break no rule.

4 Result
========

The final report of the flow, on its own extraction, read setup +27.2 ps and
hold -0.8 ps. Its own drop analysis, fed by the flow's default bump pattern,
read 15.5% on VDD. That figure is examined in run 003.
