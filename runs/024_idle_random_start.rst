=============================================
Run 024: Idle Power from a Random Start
=============================================

1 Measurement
=============

Idle power (``make idle-power``, run 019) is measured on the final netlist,
which the simulator starts from an unknown state. Registers without reset
that no write reaches hold X through the window. From X, 7,267 nets of
release 1.3's job-start netlist and 7,099 of release 1.4's stay unknown,
and the timer reads each of them as a still 0. With ``IDLE_START=random:SEED``
the simulator starts the netlist in two states from a random state drawn
from the seed, and the results are written to
``build/idle/RELEASE-randomSEED``, so the four-state figures in
``build/idle/RELEASE`` are kept. The testbench, its idle run, the window,
the TT parasitics and the session's refusals are those of run 019.

Releases 1.3 (``9_jobstart``) and 1.4 (``8_recover``) were run in both idle
states with seeds 1 and 2. The testbench passed in all eight runs, so no
register without reset on which the design depends was found.

2 Macro Read Data
=================

The first session from a random start (release 1.4, RUN at 1) refused the
window:

::

   IDLE POWER FAIL: 4 of 245753 pins take their activity from elsewhere than the dump (remap5929/Y first)

``remap5929`` and ``remap5937`` are inverters on read data of the context
memory ``u_ctx.u_ctx_input.u_macro``. The timer takes the activity of a net
whose driver sees only macro outputs from the macro and not from the dump.
From X the dump held both nets unknown, and the session accepted them as
unknown and still. From a random start they hold a known value. The session
now adds such nets to the macro output nets, which the dump must hold still
through the window.

``make idle-power-test`` has two more cases. A start other than
``random:SEED`` must be refused by the measurement and by the simulation
script. A net behind a macro's read data that changes inside the window
must be refused by the session. The net is the output of an inverter on
read data (``net5519`` in release 1.4), or a read data net where the
netlist has no such inverter (``_012463_`` in release 1.3).

3 Results
=========

The unknown nets and logic power from both starts are given in the
following table. The macros' figure (27.673 mW, an estimate from the
typical-only models) is the same in every run.

==============================  ========  ========  ========  ========
Figure                          1.3 RUN1  1.4 RUN1  1.3 RUN0  1.4 RUN0
==============================  ========  ========  ========  ========
nets unknown, four-state        7,267     7,099     7,267     7,099
nets unknown, seeds 1 and 2     0         0         0         0
logic (mW), four-state          8.2449    1.9387    7.8449    1.5024
logic (mW), seed 1              8.4046    1.9390    8.0046    1.5027
logic (mW), seed 2              8.4045    1.9390    8.0045    1.5027
1.4/1.3, four-state                       23.5%               19.2%
1.4/1.3, seeds 1 and 2                    23.1%               18.8%
==============================  ========  ========  ========  ========

Release 1.4 stays below the target of half of release 1.3's logic power in
both states and from both starts. Against the limits of 4.1224 and
3.9224 mW, which were set from the four-state figures, the make target
reports it at 1.9390 and 1.5027 mW.

The clock network (3.007 and 0.864 mW), the switching power and the count
of clocked registers (3,288 and 433) do not change with the start. The
registers that hold X from an unknown start are still from a random start
too, so the unknown nets hid no activity. The rise of 0.160 mW in release
1.3 lies in the internal power of 576 scan flip-flops that are clocked in
every cycle and are never written after reset:

==================  ======
Unit                Flops
==================  ======
digest output       256
sequencer           150
digest input        128
linear layer        42
==================  ======

The Liberty's internal power of these cells depends on the states of D and
QN. The timer reads an unknown D and QN both as 0, a state in which a
flip-flop that holds its data can never be. From a random start, D and QN
of every one of them are complementary, and the internal power of each
rises from 1.24 to 1.51 µW on average. The seed decides which value each flip-flop
holds but hardly changes the figure, so the two seeds agree within
0.1 µW. In release 1.4 the same 576 flip-flops are behind gates that are
closed in the window, and draw under 0.01 µW together from either start.
Its figures move by 0.3 µW of leakage.

4 Commands
==========

The runs used the scripts of the working tree after commit 3768dc8, with
the changes to ``tests/idle/``, ``tools/idle_sim.sh`` and
``scripts/idle_power.tcl`` given above. Each command ran the simulator and
the timer at four threads, and two commands ran at a time.

::

   make idle-power RELEASE=1.3 LAYOUT=9_jobstart IDLE_START=random:1
   make idle-power RELEASE=1.3 LAYOUT=9_jobstart IDLE_START=random:2
   make idle-power RELEASE=1.4 IDLE_START=random:1
   make idle-power RELEASE=1.4 IDLE_START=random:2
   make idle-power-test RELEASE=1.4
   make idle-power-test RELEASE=1.3 LAYOUT=9_jobstart IDLE_START=random:2

Release 1.3 with seed 1 was run twice, before and after a fault in the
heading of the summary was mended, and gave the same figures. The run
times are given in the following table.

=====================  ===============  ============  ===============
Release                Simulation (s)   Session (s)   Both states (s)
=====================  ===============  ============  ===============
1.3, random start      365 to 445       252 to 285    1,322 to 1,380
1.4, random start      218 to 250       197 to 219    888 to 889
=====================  ===============  ============  ===============

The self-test passed with release 1.4 from X in 468 s and with release
1.3 from seed 2 in 972 s. The run with release 1.4 ended as follows:

::

   refused: a net behind a macro output that moves (net5519)
   IDLE POWER FAIL: 1 nets on or behind macro outputs change in the window (net5519 first), which the timer would not count
   refused: a logic figure over its limit
   idle power run1: FAIL, logic 1.9387 mW over the limit of 0.9694 mW
   idle power self-test: traffic, an unknown start, a missing instance, stopped clocks, a moving macro output and a figure over its limit are refused

5 Not Checked
=============

Only two seeds were run. The testbench's random ``din_data`` with
``din_valid`` low still reaches the digest input in the window, and its
0.40 mW in release 1.3 (run 019) is counted as idle activity from both
starts. The simulator marks its two-state mode as a trial. Glitch power is
not counted. Release 1.4's four-state run was repeated with the changed
session at commit fb9f93c and gave 1.9387 and 1.5024 mW again, with the
same table in every row. Release 1.3's four-state figures were not run
again, and the self-test of release 1.3 from X was not run.
