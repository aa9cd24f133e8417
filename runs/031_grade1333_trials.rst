=====================================================
Run 031: Trials of the 1.333 GHz Grade (Release 1.6)
=====================================================

1 First Layout
==============

Release 1.4's function was synthesized at 750 ps (commit 6493fb0 and the
1.6 settings of commit 2096661) and laid out with release 1.5's settings
in ``build/compact1333``, at 8 threads. Synthesis gave 51,032 cells against
50,492 at 800 ps, with 73.0% RVT, 18.5% LVT and 8.5% SLVT, and its own
estimate missed 750 ps by 75 ps on the ``din_ready`` output before any
clock tree. The layout met the clock at every stage, so the budget of
specification section 14.2 was written from runs 027 and 029 beside this
first layout rather than ahead of it.

::

   worst slack max 3.62                         (flow, after the clock tree)
   [INFO GRT-9038] Overflow: 3665 tracks on 3643 gcell edges, 0 edges short of tracks.
   Recovery swapped: SLVT 1.5%, RVT 94.0% (R 57660 L 2763 SL 927), setup 9.3 ps, hold 13.5 ps

The sign-off's slack, clocks and IR steps on this layout (L1) gave setup
+2.9 ps at SS on the linear layer and hold +12.6 ps at FF, both modes
clean, port skew within the sign-off's 37.5 ps, and logic power 26.87 mW
against the goal of 28.3 mW. Two targets of the grade failed: the port
registers spread 25.7 ps at SS and 17.0 ps at FF against 16.7, and the
static drop read 1.529% on VDD and 1.462% on VSS against release 1.5's
1.4374% and 1.3719%.

2 Port-Register Spread
======================

The project's clock report gives the port registers' mean and spread. A
session of the same timing kept outside the repository listed each port
register's arrival and leaf at SS and FF on L1 and the later trials. With both corners loaded in the ECO's session, the late
arrival is the slow corner's and the early one the fast corner's, so the
midpoint that release 1.5's port-leaf ECO ranks by mixes them. It delayed
leaves 21 to 24, whose digest input registers were 2 ps early at SS and
9 ps early at FF, and the BUFx2 made them 20 ps late at SS. The late side
also held five last flip-flops of scan chains 0 to 4, behind lane 2's gate
in the south-east corner, 12 ps late at both corners.

The trials below changed the ECO and the scan stitch one step at a time,
each with the layout run from synthesis and the project's clock report on
the recovered database, in ps.

=====  ============================================  ==========  ==========  ===============
Trial  Change                                        Spread SS   Spread FF   Mean SS / FF
=====  ============================================  ==========  ==========  ===============
L1     release 1.5's ECO                             25.7        17.0        343.1 / 195.8
L2     each corner apart, delay and upsize           18.3        17.7        342.6 / 195.6
L3     delay only beyond 12 ps, late registers moved 20.9        17.7        342.4 / 195.5
L4     chains end beside their scan pins             13.7        15.5        341.9 / 196.4
=====  ============================================  ==========  ==========  ===============

L2 and L3 kept L1's placement and tree, and showed that a BUFx2 adds about
24 ps at SS and 12 ps at FF, so a leaf less than about 18 ps early
overshoots. L4 stitched each chain from the flip-flop nearest its
``scan_in`` pin to the one nearest its ``scan_out`` pin (G4), and the
sign-off's slack step gave +11.1 ps setup at SS and +12.6 ps hold at FF.

3 IR Drop
=========

The drop of both rails peaked at the centres of the two register-file
macros (10.7 mV and 10.2 mV), while every other point stayed under 4 mV.
Each register file (8.36 x 28 µm) draws 1.7 mA through six M7 straps and
108 via stacks, a RAM (16.72 x 84 µm) twice the current through 12 straps
and 1,308 stacks. The sign-off's own IR scripts of the L1 run, with
L1's instance powers and supply points, were run again on the trials'
DEFs in sessions kept outside the repository (not sign-off runs):
L4 read 1.52% and 1.46% as the sign-off had on L1. With an M7 pair every
three reserved-track periods over the register files instead of seven
(``PDN_MACRO_PITCH``, L5), the drop fell to 1.03% and 0.97%. The M8 and M9
straps, the reservation and the LEF stay as release 1.5's.

4 Routing and the Final Settings
================================

The grid change of L5 moved the placement, and the global route's
tightest area, beside ``u_level0``'s pin edge on L1, L4 and L5 as on
release 1.5 (97%), rose to 102% of what detailed routing can fill. The
figures of the trials after it are given in the following table.

=====  =============================================  ======  ========  ==========  ==========
Trial  Change                                         Edges   Tightest  Spread SS   Spread FF
=====  =============================================  ======  ========  ==========  ==========
L4     (above)                                        4,097   99%       13.7        15.5
L5     register-file grid                             4,479   102%      4.9         8.6
L6     half-density strips beside all four pin edges  4,092   113%      --          --
L7     the strip beside ``u_level0`` alone            3,430   96%       19.2        15.7
L8     L7, registers moved toward the mean both ways  3,430   96%       19.2        15.7
L9     L8, leaves sized both ways, delay beyond 18 ps 3,301   95%       7.9         7.2
=====  =============================================  ======  ========  ==========  ==========

L6 moved the tightest area to the top of ``u_level1``'s pin edge. L7's
strips were soft, and the sign-off's DEF reader refused a blockage both
soft and partial, so from L9 on the strip is a plain partial blockage
that ``flow/spares.tcl`` removes after global placement, before the
detailed placer sees it. In L7 and L8 leaves 14 ps early took the BUFx2
and ended 10 ps late, and leaves 10 ps early took nothing. L9 gives a
leaf more than 6 ps off the mean on the same side at both corners the
next size of leaf buffer, down or up, and keeps the BUFx2 for leaves more
than 18 ps early. Every trial ended detailed routing with no violation.

5 Not Run
=========

The trials were judged by the flow's logs, the project's clock report and
the sessions named above. The per-register listing and the IR sessions
are not in the repository, so their trial figures cannot be rebuilt from
it; every figure of the released layout comes from the sign-off and the
project's own checks (runs 033 and 034). L2, L3 and L6 to L8 were not timed by the
sign-off, and none but the final layout was signed off whole.
