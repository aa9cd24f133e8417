===============================================
Run 013: First Layout of the 1.25 GHz Grade
===============================================

1 Result
========

``make RELEASE=1.2`` synthesized release 1.1's patched RTL with ``clk`` at
800 ps and laid it out in ``build/grade1250`` with the 1.125 GHz grade's
scripts. Synthesis gave 50,117 cells and 13,711 µm² against 49,543 cells
and 13,622 µm² at 889 ps, and the grade placed at 48.36% utilization in
the held core (48.07% for 1.0). The flow closed 800 ps at every stage, and
the leakage recovery brought the netlist to 1.3% SLVT and 95.1% RVT. The
sign-off of that layout passed 27 checks:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 216 s
   PASS  frozen       4 of 4 items passed, 230 s
   PASS  clocks       16 of 16 items passed, 626 s
   ERROR ir           0 of 1 items passed, 1060 s
   FAIL  power        3 of 4 items passed, 1060 s
           fail period/clk: the workload test=workload runs clk at 0.889 ns, and the mode func signs it off at 0.8 ns
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL corregidor_mhe_1250 (not signed off): 27 passed; failed: power, ir, record

Setup was +11.9 ps (func, SS), hold +13.5 ps (FF), shift setup +153.7 ps,
with 59,486 placed cells and 9,459 µm² of cell area. ``record`` had no
rows of the new configuration yet. Four faults were found on the way, and
each was fixed before run 014.

2 Causes and Fixes
==================

2.1 Flow timing
---------------

On the 1.0 layout, with the same DEF, SPEF and Liberty, the layout tool
read the worst setup slack as −20.6 ps and the sign-off's timer as
+9.6 ps. The difference sits in cells whose inputs can switch together:
the layout tool adds a delay for that, and the sign-off's timer does not.
A full adder's CI to CON arc on the worst linear-layer path read as
follows (SS, 1.43 fF, input slew 19.9 ps):

=============================  ===========  ==========
Arc                            Layout tool  Sign-off
=============================  ===========  ==========
Table delay                    41.4 ps      41.4 ps
Inputs switching together      +12.3 ps     none
After the 5% derate            56.4 ps      43.5 ps
=============================  ===========  ==========

With the addition turned off (``tools/flow_timer.tcl``, read by every
stage and own session of the grade), the layout tool read +9.51 ps on the
1.0 layout against +9.59 ps. The grade's global-route slack went from
+10.6 ps to +25.6 ps on the tool's own estimate, so repair now stops where
the sign-off would. The 1.125 GHz grade's flow is unchanged.

2.2 Pins
--------

The floorplan's pin constraints place the west pins by group, but the pin
placer spreads each group by the netlist that it connects, and the flow
places pins again after global placement. The grade's netlist moved 106
pins (``frozen``: ``fail pins: 106 changes``, ``fail pin_order: 133
changes``). ``flow/floorplan_1250.tcl`` now copies each signal pin's layer
and box from 1.0's recovered DEF and fixes it, so the second placement
leaves it, and ``frozen`` passed.

2.3 Workload period
-------------------

The design description that the grade shares with release 1.1 gives
``clk`` 0.889 ns, so the power workload ran at that period and ``power``
refused it. The grade's configuration now passes ``+period_ns=0.8`` to the
workload.

2.4 Clock arrival
-----------------

The project's clock report put the grade's mean ``clk`` arrival at SS
9.0 ps after 1.0's over the flip-flops and 10.9 ps after it at the port
registers, outside the 10 ps that the top level allows. The tree builder
had made a tighter tree than 1.0's (36.5 ps of global skew against 52.3),
whose earliest flip-flops arrived 13.1 ps later than 1.0's and its latest
1.7 ps later. Two trials were laid out from the same
netlist (flow's extraction, func mode):

========================================  =========  =========  =========  =========
Tree                                      Flops SS   Ports SS   Flops FF   Ports FF
========================================  =========  =========  =========  =========
1.0, run 009 layout                       337.8      341.9      182.7      186.9
Grade as built                            348.3      352.8      186.5      190.9
Grade, no BUFx4 in the tree               345.8      347.8      189.5      193.2
Grade, BUFx24 on the two trunk buffers    339.3      344.0      187.3      191.9
========================================  =========  =========  =========  =========

The two buffers from the ``clk`` port to the first branch are shared by
every sink, so a stronger trunk moves all of them by the same amount.
``flow/cts_1250.tcl`` swaps them to BUFx24 before the tree's repair, and
run 014 is built with it.

3 Not Checked
=============

The first build's own checks ran only in part (floorplan and clock report),
and its path groups were not timed.
