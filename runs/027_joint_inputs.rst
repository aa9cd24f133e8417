==================================================
Run 027: Joint-Input Margin of Releases 1.3 to 1.5
==================================================

1 Measurement
=============

The layout tool adds a delay to a cell arc where other inputs of the cell
can switch together with the arc's input. The sign-off's timer does not
count it, and the grade's flow turns it off. Run 022 read ``func`` setup at
SS with that delay at -6.51 ps on release 1.3's job-start database and
-39.05 ps on release 1.4's. Without it the figures were +10.36 and +10.75
ps. The sign-off gave +10.26 and +10.99 ps. The sign-off's timer stays the
reference, so this run explains the difference and changes nothing.

``make joint-inputs-paths RELEASE=R`` reads the final layout with the
sign-off's SS parasitics in the layout tool, once with the delay and once
without. Each session sorts the paths into the project's path groups with
the path-group script. It then takes the worst setup path of every group
and times that same path, pin by pin, with the other setting. The layout
tool's delay calculation reports which cell arcs take the delay but not
the inputs that switch together. For each such arc the session names the
other inputs of the cell that share a net with the arc's input, with the
logic cells from that net to either pin (buffers and inverters count
none). ``scripts/joint_inputs_compare.py`` lists the arcs that move by
0.1 ps or more and checks that they add up to the change of the path. It
also checks that the groups' worst slack agrees with the slack reports of
``make joint-inputs`` within 0.5 ps.

2 Results by Group
==================

The worst setup slack of each group with the delay (on) and without it
(off) is given in ps in the following table, for the groups below 30 ps in
either release. Every other group has more than 30 ps with the delay in
both releases.

==========================  ========  ========  ========  ========
Group                       1.3 on    1.3 off   1.4 on    1.4 off
==========================  ========  ========  ========  ========
lane 1 operand select       21.1      22.3      24.4      25.3
lane 2 partial products     5.2       16.1      6.3       15.2
lane 3 product              -0.7      13.7      3.6       12.9
lane 4 reduction factor     4.6       16.2      12.7      16.4
lane 5 reduced u, base      6.1       13.9      10.2      14.6
lane 6 step sum             6.5       13.7      5.8       13.5
lane 7 fold sum             6.6       13.3      -4.7      14.1
lane 8 select, writeback    8.3       15.8      16.4      18.9
linear layer                -2.3      11.5      -39.1     10.8
sequencer, tree walk        -6.5      15.1      0.7       12.7
input unit                  15.2      15.5      11.1      17.8
clock gate enables          9.8       18.9      4.0       11.1
dout_ready load, pop        -0.3      10.1      6.5       12.4
ring node                   14.0      14.6      40.7      40.7
synchronous reset           19.6      30.1      67.2      67.2
scan chains                 65.0      65.0      28.6      28.6
==========================  ========  ========  ========  ========

From release 1.3 to release 1.4 the linear layer loses 36.8 ps with the
delay and 0.7 ps without it. Lane 7 loses 11.3 ps with the delay and gains
0.8 ps without it. With the delay the gate enables lose 5.8 ps (7.8 ps
without), the input unit 4.1 ps and lane 6 0.7 ps. The scan chains lose
36.4 ps both with and without it. The other groups hold or gain with the
delay, the sequencer by 7.2 ps and lane 4 by 8.1 ps.

3 Arcs That Take the Delay
==========================

On the worst paths of both releases the delay is taken by cell arcs. No
clock or wire arc moves by 0.1 ps, so the clock gates of release 1.4 add
none on the clock paths, and the setup time moves by at most 0.27 ps with
the slew at D. Most of the flagged arcs are on cells that synthesis left
with two inputs on one net, nearly all of them AND-OR and OR-AND cells
(AO32, AO33, OA33, OA331, OA332, AO332, AO221). An example is an AO32 with
A2 and A3 on ``net1162``. The layout tool times both inputs as switching
together and adds up to 12.6 ps to the arc. This pattern covers 31 of the
32 flagged arcs on release 1.3's worst paths and 27 of 33 on release
1.4's. Release 1.3's worst path (``u_sequencer.pick_slot[0]``, -6.51 ps)
loses 22.2 ps, 21.3 ps of it on five such cells (AO32x1, AO33x2 and
OA332x1).

Release 1.4's worst path runs in the linear layer's row from
``u_linear.u_row.sum_q[33]`` to ``result[15]``, through the fold of the
35-bit sum (the low bits plus a table entry that the four high bits
select). Its arcs from the report:

::

   linear layer: -39.052 ps with the delay, 17.547 ps without, to u_linear.u_row.result[15]$_DFF_P_/D
     Arc                    Cell                     On      Off   Change  Inputs that switch together
     _069889_/A1 -> Y       AO221x1_ASAP7_75t_L   64.737   61.105   +3.632  B1 (_016885_, 0 and 0)
     _082578_/CI -> CON     FAx1_ASAP7_75t_R      47.068   28.843  +18.225  A (_018731_, 1 and 0)
     _082580_/CI -> CON     FAx1_ASAP7_75t_R      60.082   42.477  +17.605  A (_018731_, 1 and 0)
     _082581_/A -> CON      FAx1_ASAP7_75t_R      70.209   59.518  +10.691  B (_018731_, 1 and 0)
     _082582_/CI -> SN      FAx1_ASAP7_75t_R      95.646   89.387   +6.259  A (net4707, 1 and 0)

``_018731_`` is the inverted ``sum_q[10]``, and ``net4707`` its copy behind
a repair buffer. Release 1.4's netlist feeds this one bit into six full
adders of the fold, four of them in a row on this path, and into both B
inputs of the AO32 (``_082577_``) that forms the carry into the first of
the four. The input of each adder on the path thus comes one cell after
the same bit, which reaches another input of the adder directly. The four
full adders take 52.8 ps together. The AO221 has A1 and B1 on the
inverted ``sum_q[33]``. Lane 7's worst path (-4.7 ps) is the same case in
the lane fold. One full adder's A to SN arc takes 28.9 ps there, where
CI sits on a net that reaches A through one cell.

The row, its fold and the lane fold's sum have the same RTL in both
releases. Release 1.4 only puts the row on the new gate ``u_gate_rows`` and
moves the fold's offset register to a gated clock. The pattern comes from
release 1.4's new synthesis of the whole core (1,811 full adders against
1,685 in release 1.3's synthesized netlist), and its netlist already holds
it before layout. Release 1.3's netlist also feeds ``sum_q[10]`` to five
full adders of the fold, but no arc on its path to ``result[15]`` takes the
delay (+19.8 ps with it, +20.2 ps without). The clock gates add one enable
path of their own, to the sequencer's issue gate
(``u_sequencer.u_gate_issue``), which shares its first cells with the
sequencer's path to ``pick_slot[0]``. It now sets the gate enables' worst
at +4.0 ps and loses 11.8 ps, 11.1 ps of it on two AO33x2 cells with A1 and
B1 on one net.

4 Commands
==========

The runs used the layout databases of run 026, whose DEF files are
byte-identical to this build's (``6a375f39`` and ``4ba63003``). The
checkout gives the flow scripts the time of their commit, which is later
than the databases, so make was given ``-o`` with the DEF to keep it from
rebuilding the layout. Every session ran at four threads.

::

   make -o build/spares1250/results/asap7/corregidor_mhe/base/9_jobstart.def joint-inputs-paths RELEASE=1.3 THREADS=4
   make -o build/spares1250/results/asap7/corregidor_mhe/base/9_jobstart.def joint-inputs-paths-test RELEASE=1.3 THREADS=4
   make -o build/power1250/results/asap7/corregidor_mhe/base/8_recover.def joint-inputs-paths RELEASE=1.4 THREADS=4
   make -o build/power1250/results/asap7/corregidor_mhe/base/8_recover.def joint-inputs-paths-test RELEASE=1.4 THREADS=4

Each release took 20 s for its two sessions and the comparison. The first
call took about 6 s more, since make also ran the ``func`` SS slack
sessions of ``make joint-inputs`` again. Those sessions gave the figures of
run 022 again. The self-test takes 1 s. Both comparisons end in ``JOINT
INPUT PATHS PASS``, and the self-test refuses a path report with a row cut
short and one without the linear layer.

5 Release 1.5
=============

Release 1.5 has release 1.4's netlist in the compact slot (run 029), and
``make joint-inputs`` reads -36.90 ps with the delay and +11.78 ps
without it. The worst path is release 1.4's, ``u_linear.u_row.result[15]``,
and loses 56.8 ps to the delay, which its four full adders take as in
release 1.4 (FAx1, 70.2 ps over the five flagged arcs of the groups'
worst paths). The layout moves the other groups by a few ps each way:
lane 7 reads -1.5 ps with the delay (-4.7 in 1.4) and lane 3 +3.4 ps
(+3.6). ``make joint-inputs-paths RELEASE=1.5`` ends in ``JOINT INPUT
PATHS FAIL``: the group session reads the ``dout_ready`` port path at
+9.94 ps without the delay, 1.84 ps below the slack report's +11.78 ps,
beyond the comparison's 0.5 ps. The sign-off reads that group at
+12.6 ps. The cause is the same double reading of the parasitics around
the port budgets as on release 1.3, here larger. It stays a listed miss of
the report, which the sign-off does not depend on.

6 Not Checked
=============

The layout tool does not name the inputs that switch together. The
inputs in the last column are the project's reading, and every flagged
arc but one has a partner on the same net or one cell from it. The one
left over is an XOR2 on release 1.4's lane 3 path, with no net shared
within two cells. Only ``func`` setup at SS was broken down. Run 022 found
that hold and the FF corner do not move and that shift loses 4.5 ps. On
release 1.3 the group session reads +10.13 ps without the delay, where the
slack report reads +10.36 ps. The difference is on the ``dout_ready``
port path, because the path-group script also reads the parasitics
before the constraints. The comparison allows 0.5 ps, as the path-group
report does against the sign-off. No change to the netlist or the flow
was tried.
