=============================================
Run 014: Sign-off of the 1.25 GHz Grade
=============================================

1 Result
========

The grade was laid out again with the four fixes of run 013 (``make
RELEASE=1.2``, commit cd80526 and the workload setting of 5784957) and
signed off with ``--record``, which wrote its rows to ``signoff.csv``:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 207 s
   PASS  frozen       4 of 4 items passed, 246 s
   PASS  clocks       16 of 16 items passed, 626 s
   PASS  power        4 of 4 items passed, 1558 s
   PASS  ir           2 of 2 items passed, 1798 s
   PASS  mutants      2 of 2 items passed, 1976 s
   PASS  goals        8 of 8 items passed, 0 s
   SIGNOFF PASS corregidor_mhe_1250: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The sign-off's figures are listed below. The layout is deterministic: two
builds from the same inputs gave the same DEF.

=====================================  ==================================
Figure                                 Run 014
=====================================  ==================================
Setup, func at SS                      +13.1 ps (800 ps)
Setup, shift at SS                     +149.1 ps
Hold, worst (FF)                       +12.2 ps
Hold, func at SS                       +38.1 ps
Mean ``clk`` arrival (sign-off)        338.3 ps SS, 186.7 ps FF
Port-register skew                     15.4 ps
Static IR drop, worst rail             1.42% (9.9 mV)
Power, workload at TT                  69.4 mW, 38.8 mW of it in the
                                       macros (estimate)
Cells                                  50,111 synthesized, 59,493 placed
Cell area, utilization                 9,441 µm², 51.4% final
Global route                           207 gcell edges one track over
                                       the adjusted capacity, all with
                                       free tracks; detailed route clean
DRC, LVS                               0 beyond the stock classes, pass
Coverage, mutants                      99.8% lines, 99.8% branches;
                                       29 of 30, 18 of 20 in control
=====================================  ==================================

2 Margins by Path Group
=======================

``make path-groups RELEASE=1.2`` timed the layout in the sign-off's timer
and in the layout tool. Every group met 800 ps. The budget of the
specification (section 10.2) asked 53 to 79 ps of each group's logic
delay, and the worst paths of run 014 show where it came from:

==========================  ==========  ==========  ===========  ===========  ========
Group                       Margin      Margin      Logic delay  Logic delay  Flow −
                            run 009     run 014     run 009      run 014      sign-off
==========================  ==========  ==========  ===========  ===========  ========
lane 1 operand select       35.6        28.8        655 (1 L)    577 (0)      −18.3
lane 2 partial products     16.6        14.7        695 (2 L)    618 (1 L)    −6.7
lane 3 product              13.2        13.5        647 (9)      603 (11)     −3.4
lane 4 reduction factor     17.3        15.7        680 (10)     583 (5)      −5.1
lane 5 reduced u, base      15.0        14.2        691 (14)     605 (18)     −4.1
lane 6 step sum             12.9        14.8        694 (13)     594 (5)      −4.7
lane 7 fold sum             14.0        13.9        679 (17)     600 (19)     −3.5
lane 8 select, writeback    18.5        16.3        650 (3)      579 (2)      −5.9
linear layer                9.6         13.1        733 (4)      603 (8 L)    −2.9
sequencer, tree walk        22.6        16.4        659 (2 L)    622 (14)     −6.0
input unit                  21.5        16.1        655 (2 L)    619 (12)     −5.9
clock gate enables          19.0        18.1        543 (10)     479 (10)     −7.7
``dout_ready`` load, pop    17.8        15.1        414 (4 S)    316 (7 S)    −3.2
ring node                   51.0        18.3        654 (0)      610 (7)      −3.9
synchronous reset           71.0        24.5        650 (0)      514 (1 L)    −8.8
din                         126.3       40.3        206 (0)      204 (0)      −16.2
==========================  ==========  ==========  ===========  ===========  ========

Margins are func setup at SS in ps, and logic delay the cell delay of the
group's worst path with its LVT and SLVT cells in parentheses (L for LVT
only, S for SLVT only). The logic of every register group became 36 to
136 ps faster. Where the worst path still has few low-Vt cells (lanes 1,
2 and 8, the linear layer), the gain came from synthesis at 800 ps and
sizing, with shorter paths of larger cells. Lane stages 3, 5 and 7, the
sequencer and the input unit hold 11 to 19 LVT and SLVT cells on their
worst paths, as budgeted, while lanes 4 and 6 closed with fewer than in
run 009 and more sizing. No group needed useful skew or an RTL change.
``dout_ready`` closed by implementation at +15.1 ps with 7 of its 11
cells SLVT (review S1). The Flow column shows the layout tool's timing
against the sign-off's after the fix of run 013. It is pessimistic on
every group, by at most 9 ps on the register groups except lane 1
(18.3 ps), where the linear layer was 35 ps apart before, and by 16.2 ps
on ``din``. Hold at FF is +12.2 ps at worst (ring inputs).

3 Clock and Slot
================

``make clock-arrival RELEASE=1.2`` held the mean ``clk`` arrival (flow's
extraction) within 10 ps of 1.0's:

========  ===============  =========  =========  ========
Corner    Sinks            Run 014    Reference  Distance
========  ===============  =========  =========  ========
SS        flip-flops       339.3      339.3      +0.0
SS        port registers   344.0      341.9      +2.1
FF        flip-flops       187.3      184.1      +3.2
FF        port registers   191.9      186.9      +5.0
========  ===============  =========  =========  ========

The sign-off's own means are 338.3 ps at SS and 186.7 ps at FF. The tree
has 753 buffers in 7 levels and 158 clock gates, with 37.8 ps of global
skew at SS. ``ring_clk`` arrives at 84.0 ps at SS against 67.4 ps in 1.0,
with 11 buffers in 2 levels.

``frozen`` and the floorplan check held the outline, the 6 macros and all
382 signal pins to 1.0's recovered DEF, and the utilization at the
floorplan is 48.36%. ``make handoff RELEASE=1.2`` wrote a LEF identical
to 1.0's, and its views timed within 0.65 ps of the sign-off.

4 Vt and Leakage
================

The closed database (``7_eco``) and the recovered one (``8_recover``)
give the mix and leakage below, at TT, 25 C, without taps, fill and decap.

==========  ===================  ===================
Class       Closed               Recovered
==========  ===================  ===================
RVT         48,398 (81.4%)       56,404 (94.8%)
LVT         8,633 (14.5%)        2,255 (3.8%)
SLVT        2,462 (4.1%)         834 (1.4%)
Leakage     32.4 µW              15.9 µW
==========  ===================  ===================

The macros add 773.4 µW (estimate). The recovered database passed setup
and hold in the sign-off, as required after the swap.

5 Not Checked
=============

The scan shift simulation ran without delays. The global-route overflow
was not brought to zero, as in 1.0. The flow's own extraction reads the
mean ``clk`` arrival about 1 ps later than the sign-off's.
