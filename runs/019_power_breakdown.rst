=================================================
Run 019: Power Breakdown of Release 1.3
=================================================

1 Measurement
=============

Release 1.4 is measured against release 1.3's job-start database
(``9_jobstart``, run 017), and this record gives that reference. No
layout was changed for it. Workload power is the sign-off's own figure
of run 017: the testbench's workload run at 800 ps on the final netlist,
TT, with the sign-off's extraction. Logic power is the sign-off's power
less its macro power, since the macros' figure is the typical-only
models' clock-pin power plus the specification's assumption and is an
estimate. ``make power-measure RELEASE=1.3`` splits the sign-off's
instance table by unit and reads the sign-off's workload activity for
the clock gates and flip-flops (``scripts/power_breakdown.py``). Cells
without a register's name are given to the units whose registers they
feed, in equal shares where they feed several. Glitch power is not
counted by the sign-off, so none of these figures holds it.

Idle power is the project's own figure (``make idle-power RELEASE=1.3``,
``tests/idle/``). The bench's idle run, added to a copy of the bench by
``tests/idle/idle_run.patch``, runs two subtrees of 4 leaves on the final
netlist in the simulator, four-state from an unknown start, keeps RUN at
1 or clears it over the ring right after the root leaves, and dumps a
window of 2,000 clk cycles that starts 1,000 cycles after the last root
handshake at ``dout``. OpenSTA reads the dump with the TT parasitics of
run 017. The session refuses traffic at any port in the window, a pin
without activity from the dump and a window whose clocks do not run its
length, and ``make idle-power-test`` shows each of these refused once.

2 Workload
==========

The sign-off's figures of run 017 are given in the following table.

=========================  ============
Figure                     mW
=========================  ============
power                      69.210
macros (estimate)          38.810
logic                      30.400
clock network              5.016
sequential                 13.222
combinational              12.162
internal                   45.648
switching                  11.671
leakage                    0.791
=========================  ============

The logic power splits by unit as the following table gives.

====================  ======  =========
Unit                  Cells   mW
====================  ======  =========
lanes                 34,564  19.615
clock tree             1,293   5.074
linear layer          11,045   2.203
sequencer              5,456   1.453
digest output          2,502   0.958
digest input           2,067   0.743
ring node                727   0.178
spares                 1,056   0.108
other                  1,563   0.068
====================  ======  =========

The clock tree holds 166 buffers above the 158 clock gates (2.939 mW)
and 413 below them (1.980 mW). The gates open as the next table gives,
as a share of clk cycles in the workload.

==========================================  ======  ======
Gates                                       Flops   Open
==========================================  ======  ======
lane gates (4)                               3,176   89.5%
lane slot accumulators (32)                    992   10.3%
lane slot x, y and x3 (96)                   2,976   0.3 to 0.5%
linear layer source (1)                        124   8.5%
linear layer rows, slots, hold, operand a      533   2.2%
linear layer entries, parents, left, right     684   0 to 0.3%
==========================================  ======  ======

The flip-flops that no gate serves are listed in the following table
with the share of cycles in which D differs from Q. A flip-flop clocked
in every cycle costs about 1.45 µW at TT, whatever its data does.

=================  ========  ======  =======  =======
Unit               Clock     Flops   mW       D ≠ Q
=================  ========  ======  =======  =======
linear layer       clk          983   1.616   6.0%
sequencer          clk          982   1.438   0.3%
digest output      clk          646   0.943   0.0%
digest input       clk          391   0.623   4.9%
ring node          clk           64   0.096   0.0%
ring node          ring_clk     132   0.057   31.1%
spares             both          74   0.107   0.0%
other              clk           14   0.023   0.0%
=================  ========  ======  =======  =======

3 Idle
======

The idle figures of the same netlist are given in the following table.
In both states 3,288 of the 11,897 registers are clocked: every
flip-flop that no gate serves. Every gate is closed, so the buffers
below the gates draw nothing.

=====================  ==============  ==============
Figure (mW)            RUN at 1        RUN at 0
=====================  ==============  ==============
logic                  8.245           7.845
clock tree             3.007           3.007
linear layer           1.512           1.512
sequencer              1.454           1.454
digest input           1.038           0.641
digest output          0.907           0.907
ring node              0.178           0.178
spares                 0.108           0.108
=====================  ==============  ==============

The 0.40 mW between the states lies in the digest input, whose input
register and its logic see the bench's random ``din_data`` while
``din_valid`` is low and ``din_ready`` is high.

4 What Can Carry the Targets
============================

The workload target is 90% of 30.40 mW, so 3.04 mW must go. The lanes
draw 19.6 mW and their lane gates are open in 89.5% of cycles, with
their datapath registers changing in 30 to 45% of cycles: the lanes work
in every cycle, and gating them further can reach only the 340 flops
that hold in most cycles (offset bases and the flag pipes of the lane
control, about 0.4 mW). The linear layer works in most cycles of a
round as a pipeline, but each of its 983 free flip-flops loads new data
in only about one cycle in six (D differs from Q in 6%, about half of a
load's bits change). The rest sits in flip-flops that hold and are
clocked anyway: the sequencer (0.3%), the digest output (0%) and the
stage behind the digest input register (0%). Gating these with their own
load conditions removes, at about 1.45 µW a flop and the open shares
that their enables give:

==================================  =====  ============
Cause                               Flops  mW, at most
==================================  =====  ============
sequencer                             968  1.4
linear layer                          983  1.4
digest output                         646  0.9
stage behind the digest input         261  0.4
lane offsets and flag pipes           340  0.4
==================================  =====  ============

That is about 4.5 mW before the clock tree, whose buffers above the gates
(2.9 mW) then drive fewer pins. The clock tree alone (5.1 mW) and the
lanes' datapath cannot carry the target, but the flip-flops that hold
can, with a margin for the gates' own cost.

The idle target is half of each idle figure: 4.12 mW with RUN at 1 and
3.92 mW with RUN at 0. At idle the lanes are already stopped, and 8.2 mW
lie in the free flip-flops (5.1 mW) and the tree above the gates (3.0
mW). The fine gates above stop the flip-flops, but the tree above them
keeps toggling, so the units get coarse gates near the root, which stop
the tree beneath them as well. What stays clocked is the input register
and the synchronizers, the ring node, the spares and the trunk.

5 Joint-Input Delay
===================

``make joint-inputs RELEASE=1.3`` times the job-start database with the
sign-off's parasitics in the layout tool, with and without the delay it
adds where several inputs of a cell switch together. ``func`` at SS
reads +10.36 ps of setup slack without it (the sign-off's +10.3 ps) and
-6.51 ps with it. Hold and the FF corner do not move.
