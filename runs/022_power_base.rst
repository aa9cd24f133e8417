=============================================
Run 022: Power Base of the 1.25 GHz Grade
=============================================

1 Layout
========

Release 1.4 is release 1.3's RTL with the clock gates of ``eco/power/``,
synthesized at 800 ps and laid out with the spare base's settings (``make
RELEASE=1.4``, ``build/power1250``). Synthesis gives 50,752 cells with
11,844 registers (21 more than release 1.3: settle and reset windows of the
coarse gates and two lane flags) and 182 clock gates (24 more). The layout
places 61,221 cells, 1,036 of them spares (1.69%, farthest cell 22.65 µm
from an island), at 52.2% of the core. A layout from synthesis to the
recovered database takes about four minutes at 8 threads. The picture
shows the signed-off layout (``make layout-image RELEASE=1.4``).

.. image:: ../doc/layout_power.png

The gating plan follows release 1.3's breakdown (run 019) and is given in
the specification, section 12. Each enable is its registers' own load
condition or a window over the valid bits that feed them, and the lockstep
comparison (``make power-lockstep``) finds 3,455 registers and nets equal
to release 1.3's in every cycle of the twelve bench runs.

2 Clock Tree
============

The first layout met timing in the flow but not the slot's clock arrival,
as the project's clock report gave:

::

   SS     flip-flops         379.2      339.3     +39.9
   SS     port registers     373.3      341.9     +31.4
   FF     flip-flops         207.8      184.1     +23.7

The coarse gates of the sequencer and the linear layer stand between the
root and most of their flip-flops, and the tree builder balances every
branch against the latest, so the lanes came 17 ps later too. The layouts
in the following table were each judged after the recovery stage with the
project's clock report at SS, one change at a time from the first.

==========================================  =========  ==========  ==========
Layout                                      Flops SS   Ports SS    Ports
                                                                   spread SS
==========================================  =========  ==========  ==========
release 1.3's settings                      379.2      373.3       27.5
no root delay buffer                        356.1      349.8       --
and three trunk levels of BUFx24            362.0      353.3       --
no root buffer, BUFx16f in the tree         341.2      343.1       53.5
and a skew limit of 35 ps                   413.9      414.0       --
and every tree buffer over 60 µm BUFx16f    340.8      341.9       73.7
BUFx16f feeding the macros' clock buffers   342.3      339.1       16.7
==========================================  =========  ==========  ==========

Removing release 1.3's root buffer and letting the tree take BUFx16f
brought the means within 10 ps, but 55 of the 128 digest input registers
then arrived 48 ps after the rest. Their branch, a BUFx4 sized by the tree
builder for its own loads, also feeds the clock buffer that
``flow/cts_repair.tcl`` adds for two SRAMs, and it then drove 97 µm. A
limit on skew made the tree 75 ps later, and the options for useful skew,
permitted skew and input latency changed nothing. Upsizing every wide
buffer moved the other branches earlier and widened the spread. Only the
drivers that feed a macro's clock buffer now take BUFx16f
(``CLK_MEMORY_FEED_BUFFER``), which gives the last row.

3 Sign-off
==========

``signoff run signoff/corregidor_mhe_1250_power.toml --record`` gave
SIGNOFF PASS with 29 checks:

::

   PASS  slack        36 of 36 items passed, 345 s
   PASS  clocks       16 of 16 items passed, 1977 s
   PASS  power        4 of 4 items passed, 2340 s
   PASS  goals        10 of 10 items passed, 0 s
   SIGNOFF PASS corregidor_mhe_1250-power: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Setup is +11.0 ps at SS and hold +13.5 ps at FF (+41.3 ps at SS), shift
setup +193.7 ps, the sign-off's mean ``clk`` arrival 344.3 ps at SS and
195.0 ps at FF, port skew 8.8 ps, IR drop 1.41%, DRC clean and LVS pass.
The goals hold logic power at 25.43 mW against 27.36 mW and throughput at
2,420 lane cycles a compression. Coverage is 99.8% of lines and 99.5% of
branches, and the mutant check caught 27 of 30 and 17 of 20. Its
survivors are numbers 1 (``u_dout.holding`` without its stage terms), 4
(a bit of ``u_linear.settle`` stuck at 0), 9 (a frame count bit in the
sequencer's ``result_ready``), 99 (as in every release), 100 (a bit of
``u_linear.reset_tail`` stuck at 0) and 105 (a lane's ``ctx_wr_en``). The
bench does not see numbers 4 and 100, which shorten the linear layer's
settle window (two cycles to one) and reset window. Copies of the 1.4
RTL with each change written in by hand then ran the lockstep comparison
after the release run: both matched release 1.3 at all 3,455 signals in
every cycle of the twelve runs, so no test of the project catches them.
Whether the windows' last cycles are needed for inputs that the bench
does not make was not proved.

4 Power
=======

The sign-off's workload figures are compared with release 1.3's (run 017)
in the following table.

=========================  ========  ========  =======
Figure (mW)                1.3       1.4       1.4/1.3
=========================  ========  ========  =======
logic                      30.400    25.430    83.7%
clock network              5.016     4.025     80.2%
sequential                 13.222    9.248     69.9%
combinational              12.162    12.157    100.0%
leakage                    0.791     0.788
macros (estimate)          38.810    38.809
power                      69.210    64.239
=========================  ========  ========  =======

By unit (``make power-measure``), the saving lies where run 019 placed it,
as the following table gives.

====================  ========  ========
Unit (mW)             1.3       1.4
====================  ========  ========
lanes                 19.615    19.310
clock tree            5.074     4.068
linear layer          2.203     1.056
sequencer             1.453     0.244
digest output         0.958     0.012
digest input          0.743     0.362
ring node             0.178     0.183
spares                0.108     0.108
other                 0.068     0.087
====================  ========  ========

The clock tree has 75 buffers above the gates (0.860 mW) and 779 below
them (3.054 mW), against 166 (2.939 mW) and 413 (1.980 mW). The
sequencer's coarse gate is open in 99.8% of the workload's cycles, since a
hash slot is always busy, the linear layer's in 25.1%, and the digest
output's and the input stage's in under 0.3%. 433 flip-flops stay on the
ungated clocks: the input register and its valid, the synchronizers, the
ring node, the sequencer's lane frame and the spares.

The idle figures (``make idle-power``, the same window and script as run
019) are given in the following table. 433 of 11,918 registers are clocked
in the window, against 3,288 of 11,897.

=====================  ========  ========  ========  ========
Logic power (mW)       1.3 RUN1  1.4 RUN1  1.3 RUN0  1.4 RUN0
=====================  ========  ========  ========  ========
logic                  8.245     1.939     7.845     1.502
share of 1.3's                   23.5%               19.2%
=====================  ========  ========  ========  ========

Scan shift at 100 MHz (``make shift-power``, vectorless, every gate open)
is estimated at 6.32 mW of logic against 6.08 mW for release 1.3.

5 Timing Margins and Joint Inputs
=================================

The worst slack by path group at the sign-off's extraction (``make
path-groups``) is compared with release 1.3's job-start database in the
following table, in ps, for the groups of registers that exchange data in
every cycle, the gate enables and the ports.

==========================  ========  ========  ========  ========
Group                       1.3 SS    1.4 SS    1.3 FF    1.4 FF
                            setup     setup     hold      hold
==========================  ========  ========  ========  ========
lane 1 operand select       22.3      25.2      36.5      44.2
lane 2 partial products     16.1      15.2      55.8      61.9
lane 3 product              13.7      13.0      39.3      40.1
lane 5 reduced u, base      13.9      14.6      35.4      37.6
lane 8 select, writeback    15.7      19.0      22.4      44.0
linear layer                11.6      11.0      21.2      20.3
sequencer, tree walk        15.1      12.6      19.2      22.9
input unit                  15.6      17.8      33.5      32.2
output unit                 224.1     197.4     19.9      24.6
clock gate enables          19.0      12.4      99.8      89.7
din                         57.8      30.6      21.9      27.7
dout_ready load, pop        10.3      12.0      26.9      35.4
ring in                     2037.7    2035.1    12.5      13.5
==========================  ========  ========  ========  ========

No register group lost more than 2.5 ps of setup, and the lane slots
below their lane gate gained hold. The gate enables lost 6.6 ps, with the
sequencer's coarse gate worst at +12.4 ps, and ``din`` lost 27 ps with
the earlier clock at the input registers. The flow's own slack after the
clock tree was +16.4 ps setup and +10.0 ps hold. With the layout
tool's delay for inputs that switch together, which neither the flow nor
the sign-off counts, ``make joint-inputs`` reads ``func`` setup at SS of
-39.05 ps against +10.75 ps without it (release 1.3: -6.51 against
+10.36). Hold and the FF corner do not move, and shift loses 4.5 ps.

6 Not Run or Not Met
====================

Global routing ends with 327 gcell edges one track over the adjusted
capacity (release 1.3: 200), each with free tracks, and detailed routing is
clean. The team's equivalence tool, run with release 1.3's RTL as the
reference and this netlist, ended undecided: the 21 new registers have no
partner. The sign-off's equivalence of this netlist with release 1.4's RTL
passed. A four-state simulation of the final netlist from an unknown start
first showed ``dout_valid`` unknown at the bench's fourth reset edge,
because the digest output's gate opened only on the unit's reset copy, a
cycle after ``port_rst`` that clears ``dout_valid``. The gate now also
takes ``port_rst``; from any two-state start the output was already low
in time.
