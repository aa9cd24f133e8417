====================================
Run 003: Power grid and feed points
====================================

1 Cause
=======

Sign-off could not measure the static drop in run 002, because the workload
fails on the present RTL. The drop was therefore estimated with the layout
tool's own grid analysis, at TT, with the timer's default activity and the
macros' own Liberty power. That gives 200 mW, about 6.4 W/mm2, which is taken
as an upper estimate of the workload. Every figure in this record rests on
that estimate.

Each net was fed at the feed points of the sign-off configuration: a point on
every M9 strap of the net where a top-level strap crosses it, with the top
straps every 20 um, VDD and VSS in turn from y = 10 um.

The first grid dropped 9.7% on VSS at the worst cell. The drop was spread over
the whole die (mean 2.7%), so no single via or strap was at fault. The narrow
M7 straps, one track wide, carry the current of 5.4 um of rows each, and the
M9 straps of 1.6 um carry a whole column to the feed points.

2 Trials
========

Each trial was a full layout from the floorplan to the final report, in a
separate build folder. The table below gives the grid of each trial and the
drop at the worst logic cell, at the 99th percentile and on average. The
macros' own pins are left out of these figures.

=====  ==========  ==========  ==========  =============  =============  ==========  ============
Trial  M7 pitch    M8 pitch    M9 strap    Worst VDD      Worst VSS      p99 VSS     Edges over
       (um)        (um)        (um)        (mV)           (mV)           (mV)        capacity
=====  ==========  ==========  ==========  =============  =============  ==========  ============
first  5.376       10.8        1.6 / 21.5  57.9           67.9           58.6        509
a      2.688       5.4         1.6 / 10.8  23.4           28.2           20.9        833
b      2.688       2.7         1.6 / 10.8  22.5           27.5           20.3        730
c      2.688       5.4         3.2 / 10.8  19.1           21.1           15.5        740
d      1.344       5.4         3.2 / 10.8  14.1           15.6           11.2        1,920
=====  ==========  ==========  ==========  =============  =============  ==========  ============

Denser M8 gained little (trial b). Wider and denser M9 and denser M7 straps
gained most. Trial d routed with no violation, and setup after the tree
(+16.3 ps) was no worse than before. The extra M7 via stacks take tracks from
M3 to M6, which shows in the count of gcell edges over their adjusted
capacity, all of which still have free tracks.

3 Fix
=====

The grid of trial d was taken: M7 straps in pairs every 1.344 um, M8 straps
of 1.6 um every 5.4 um and M9 straps of 3.2 um every 10.752 um. On the signed
layout of run 004 the same estimate reads 2.1% on VDD and 2.5% on VSS,
including the macros, against the specification's 3%.

The M9 pitch moved the straps, so the feed points of the sign-off
configuration were written again. Their rows start at y = 10 um, so that no
strap end hangs 40 um from its nearest feed.

4 Not checked
=============

The sign-off drop on the workload's own activity is still unmeasured, and
stays so until the bench passes on the RTL.
