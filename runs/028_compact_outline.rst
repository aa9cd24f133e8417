=============================================
Run 028: Outline of the Compact Slot
=============================================

1 Trials
========

Release 1.5 lays out release 1.4's netlist in a slot of at most
26,000 µm² of die (specification, section 13). The outline was chosen by
the six trials below. Each die was derived from a target area of 25,000
to 20,000 µm², in steps of 1,000, by the rounding of section 13.1. Every
trial used release 1.4's netlist and release 1.4's flow settings except
the outline and the placement density. Cells kept one site of padding on
each side, and the density was set about five points above the fill that
the padded cells give. Each trial was built in a folder of its own, for
example::

   make RELEASE=1.5 BUILD=build/compact_t21 DIE_AREA="0 0 183.392 114.480" \
        CORE_AREA="1.080 1.080 182.304 113.400" PLACE_DENSITY=0.85

T25, T24 and T20 ran at 8 threads and the others at 4. T21's clock
tree stage also ran a first hook that balanced the port-register leaves
there. It was dropped later for the ECO's (``flow/eco_port_leaves.tcl``),
so T21's figures after the tree come from a tree that the final settings
do not build.

The outlines are given in the following table with release 1.4's for
reference. Starting utilization is the floorplan step's, 14,751.8 µm² of
synthesized cells (flip-flops at their scan size) and macros over the
core in every trial. The padded fill is the placer's, the padded cell
area over the free area.

=============  ===================  ==========  ===========  ===========  =======
Layout         Die (µm)             Die (µm²)   Starting     Padded       Density
                                                utilization  fill
=============  ===================  ==========  ===========  ===========  =======
release 1.4    223.328 x 139.590    31,174      48.54%       44.64%       0.50
T25            200.288 x 124.740    24,984      60.74%       60.95%       0.66
T24            196.064 x 122.310    23,981      63.33%       64.82%       0.70
T23            191.840 x 119.880    22,998      66.08%       69.07%       0.74
T22            187.616 x 117.180    21,985      69.16%       74.08%       0.79
T21            183.392 x 114.480    20,995      72.47%       79.74%       0.85
T20            178.784 x 111.780    19,985      76.21%       86.39%       0.92
=============  ===================  ==========  ===========  ===========  =======

2 Global Routing
================

The global route step's figures are compared in the following table. The
first routes are those before timing repair, given as tracks over the
adjusted capacity, the gcell edges that carry them and the edges short of
real tracks. The end of the step gives the edges over the adjusted
capacity after repair, with the tightest area that the step reports.

=============  ==============================  =====================  ==========
Layout         First routes: tracks, edges,    End of step: edges     Detailed
               edges short of tracks           (tightest area)        route
=============  ==============================  =====================  ==========
release 1.4    21,342, 17,639, 2,716           290 (76%)              0
T25            22,815, 18,120, 4,150           982 (93%)              0
T24            38,843, 25,237, 8,338           3,878 (113%)           not run
T23            27,159, 20,432, 5,540           2,409 (94%)            0
T22            27,890, 20,434, 5,744           2,193 (93%)            0
T21            30,790, 22,072, 7,005           3,170 (95%)            0
T20            49,785, 26,701, 10,797          failed (137%)          not run
=============  ==============================  =====================  ==========

Release 1.4's row comes from the log of its present build, which ends
with 290 edges where run 022 recorded 327. Every trial but T20 ended its global route
with free tracks on each edge, as T21's log gives::

   [INFO GRT-9011] Tightest area (82.1, 28.5) (84.4, 30.8) um: 95% of what detailed routing can fill; 0.0% of the die is above 100%.
   [INFO GRT-9010] 3170 gcell edges exceed the adjusted capacity by 3181 tracks; all have free tracks.
   [INFO DRT-0199]   Number of violations = 0.

T20 still had 144 edges short of tracks after its 30 extra iterations,
and the step failed::

   [INFO GRT-9038] Overflow: 7292 tracks on 6079 gcell edges, 144 edges short of tracks.
   [INFO GRT-9011] Tightest area (101.5, 25.1) (103.7, 27.4) um: 137% of what detailed routing can fill; 1.1% of the die is above 100%.
   [ERROR GRT-0116] Global routing finished with congestion. Check the congestion regions in the DRC Viewer.

Its tightest area lies at the south-west corner of ``u_level1``, where
the band under the SRAM row is 23.6 µm tall. The router counted 1,165
nets that must cross the line x = 104.9 µm, which runs through
``u_level1``, against 754 tracks across it.

The step reports its overflow by layer only for the first routes. Each
repaired database was therefore routed again with the flow's settings and
30 extra iterations (``scripts/congestion_layers.tcl``), and
``scripts/congestion_regions.py`` counted the result by layer and by
region of the floorplan. That route has no timing and takes the clock
nets as signal nets, so it finds more edges than the step itself
(release 1.4: 2,061 against 290). Its counts compare the outlines with
each other. The edges over the adjusted capacity by layer are given in
the following table, with the tightest area of that route.

=============  ======  ======  ======  ======  ======  ======
Layer          1.4     T25     T24     T23     T22     T21
=============  ======  ======  ======  ======  ======  ======
M2             92      163     476     316     190     215
M3             0       0       3       2       0       1
M4             1,241   688     2,050   1,359   1,255   1,696
M5             0       0       5       0       0       0
M6             728     275     1,695   745     622     910
M7             0       0       2       0       0       0
all            2,061   1,126   4,140   2,418   2,050   2,810
tightest area  74%     92%     110%    95%     92%     96%
=============  ======  ======  ======  ======  ======  ======

The gcells over the adjusted capacity of the same route are given by
region in the following table. The regions are those of section 13.3.

=========================  ======  ======  ======  ======  ======  ======
Region                     1.4     T25     T24     T23     T22     T21
=========================  ======  ======  ======  ======  ======  ======
band under the SRAM row    236     204     1,481   526     226     393
SRAM channels              333     87      801     325     374     584
context column             106     28      494     27      129     176
lanes, east                1,250   651     222     1,052   866     1,043
=========================  ======  ======  ======  ======  ======  ======

As the outline shrinks, a growing share of the overflow lies west of the
lanes' region, in the channels and the band under the SRAM row, where the
placer spreads the lanes (section 13.3). It is a third in release 1.4 and
T25 and half in T21. In T21's final layout the lanes hold 3,836 µm² east
of the context memories, 923 µm² in the band, 648 µm² in the channels and
457 µm² in the context column (``scripts/unit_areas.py``).

.. image:: 028_congestion.png

The picture shows the congestion maps of T25, T23, T22 and T21 at the
same scale, drawn by ``scripts/congestion_map.py`` from the flow's report
after timing repair, with the macros in grey and a red mark on each gcell
over its adjusted capacity. The labels give the edges at the end of the
step and the tightest area. T20 has no map, since its step failed.

3 Timing
========

The flow's own worst slack of the trials is given in the following table,
in ps, after the clock tree, after the ECO and after the Vt recovery.

=============  ===============  ===============  ==========
Layout         After the tree   ECO              Recovered
               setup, hold      setup, hold      setup
=============  ===============  ===============  ==========
release 1.4    +16.42, +10.03   --               --
T25            +19.70, +10.00   +18.8, +12.0     +9.5
T24            +17.63, +10.00   not run          not run
T23            +14.31, +10.01   +9.5, +13.6      +6.0
T22            +17.56, +10.01   +15.6, +13.5     +8.7
T21            +14.13, +10.00   +18.1, +13.0     +9.3
T20            +18.65, +10.01   not run          not run
=============  ===============  ===============  ==========

The worst slack by path group was read on each global-route database
with parasitics estimated from the placement (``scripts/path_groups.tcl``
with ``SPEF_FILE=estimate`` and ``CLK_PERIOD_PS=800``), in mode ``func``,
one session a corner. The sessions were run by hand with the settings
that ``make outline-trial`` now uses (given the trial's command line, it
gave T21's sessions again line for line), and ``scripts/group_worst.py``
gives the tables from them. The figures compare the outlines with each
other and with release 1.4's global-route database read the same way. The
twelve setup groups with the least slack at SS are given in the following
table, in ps.

==========================  ======  ======  ======  ======  ======
Group, setup at SS          1.4     T25     T23     T22     T21
==========================  ======  ======  ======  ======  ======
lane 2 partial products     6.5     16.4    23.5    16.8    30.9
linear layer                8.0     22.7    21.0    20.2    30.1
``din_ready``               9.7     80.4    72.5    50.9    60.8
lane 6 step sum             9.8     19.4    18.7    24.1    15.0
``dout_ready`` load, pop    13.4    49.9    10.2    14.1    34.1
lane 5 reduced u, base      12.8    12.3    38.7    17.2    33.5
lane 3 product              16.9    16.6    26.4    14.6    30.0
lane 7 fold sum             21.1    36.5    36.0    24.0    20.2
clock gate enables          29.6    34.7    45.7    21.0    54.0
sequencer, tree walk        23.1    32.6    89.2    72.2    78.2
scan chains                 44.1    50.1    38.2    73.9    26.1
``din``                     60.6    28.7    41.5    51.2    43.0
==========================  ======  ======  ======  ======  ======

The hold groups that fall below 20 ps at FF in any of the layouts are
given in the following table, in ps.

==========================  ======  ======  ======  ======  ======
Group, hold at FF           1.4     T25     T23     T22     T21
==========================  ======  ======  ======  ======  ======
scan chains                 10.1    10.1    10.1    10.6    10.4
ring in                     10.3    10.8    10.1    10.6    10.6
``din``                     13.5    19.2    25.5    25.3    22.5
lane control                27.6    27.5    26.3    14.8    26.9
output unit                 24.0    21.8    15.3    24.4    19.4
linear layer                17.5    18.0    16.8    19.9    18.1
``u_leaf0`` write           19.1    21.2    20.7    21.3    18.3
sequencer, tree walk        24.3    20.3    24.5    18.8    31.4
``u_leaf1`` write           21.7    23.2    21.9    23.7    18.8
``dout_ready`` load, pop    26.1    19.5    28.7    36.2    27.3
``u_level0`` write          20.5    23.7    23.7    19.5    26.8
==========================  ======  ======  ======  ======  ======

The worst setup group stands at 6.5 ps in release 1.4 and at 10.2 to
15.0 ps in the trials, so the smaller outlines cost the lane loop and the
linear layer no setup at this stage: their wires are shorter. The digest
input loses 9 to 32 ps of setup, as its registers now sit under the SRAM
row's lower band, and gains 6 to 12 ps of hold. The ring and scan groups
stand at the flow's 10 ps hold margin in every layout.

4 Choice
========

An outline is taken when four conditions hold. Its global route leaves
no gcell edge over the real track capacity, that is every edge keeps free
tracks (GRT-9010) and the step does not fail. Its tightest area stays
within what detailed routing can fill, at most 100%. The flow's setup and
hold after the tree are positive. Detailed routing ends clean. The
smallest such outline is taken.

T25, T23, T22 and T21 meet all four conditions. T24 fails on its tightest
area of 113%, and T20 fails global routing. T21 is therefore taken, a die
of 183.392 x 114.480 µm (20,995 µm², aspect 1.602) under the locked
ceiling of 26,000 µm². ``flow/config_compact.mk`` holds its outline, the
density of 0.85 and the utilization target of 72%.

T24 is an outlier. Its placement crowded the band under the SRAM row,
where the second route found 1,481 gcells over the adjusted capacity, and
its tightest area read 113% in the flow's log. The three next smaller
outlines passed, so the count of a global route varies by placement more
than by outline. The count over the adjusted capacity is therefore
recorded and not used to rank the outlines.

No outline smaller than T21 is taken. T20 failed global routing at a
padded fill of 86.4%. Outlines below it, down to about 19,000 µm², would
fill more, while the west pins (20.95 µm of the edge, as in the 1.0 slot)
still just fit below the SRAM row. Below a die height of about 109.2 µm
they no longer fit under the halo of ``u_leaf0`` (section 13.4). No
outline between T21 and T20 was tried.

5 Not Run or Not Met
====================

The aim of a global route with no edge over the adjusted capacity is
missed in every trial, as in release 1.4 (327 edges in run 022). T21
ends its global route step with 3,170 such edges, each with free tracks.
T24 and T20 were not routed in detail, and no trial was signed off. The
clock arrival and the port-register spread of section 13.6 were not
judged on the trials, and T21's tree was built with the hook that was
later dropped. The path-group figures rest on the placement estimate and
not on extraction, and why they read some 80 ps more setup slack than the
flow was not found here. It was found later (commit 3ce1af7): the 80 ps
match a session run without ``CLK_PERIOD_PS``, where the constraints fall
back to 889 ps, and the placement's estimate put 5 fF less on the clk
trunk than the flow's global-route estimate, which read the register
groups up to 37 ps apart from the flow. The tables above were made with
800 ps and the placement's estimate.
