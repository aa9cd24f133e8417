==================================
Corregidor-MHE Integration Notes
==================================

1 Design
========

Corregidor-MHE (cell ``corregidor_mhe``) is a hard block that builds Merkle
subtrees of 2 to 256 leaves with an Anemoi-style compression over the field
p = 15·2^27 + 1. Leaves enter as 128-bit digests on a valid/ready stream at
the west edge, and one root per subtree leaves on a second stream at the
east edge. A register ring on its own 250 MHz clock sizes, starts and
watches the block. The accelerator carries 24 instances on one ring. The
function is specified in the Corregidor-MHE Hash Engine Specification, and
the ports and registers in the Corregidor-MHE Interface Specification.

Two releases are delivered. Release 1.7 (section 16) takes the slot of
223.328 x 139.590 µm described in sections 2 to 10, at 1.25 GHz and in
the rows of 1.125 GHz, and release 1.6 (section 15) the compact slot of
the hash row laid out for release 1.5. Releases 1.0 to 1.5 are withdrawn
because their ``din_ready`` can stall a sender that the Interface
Specification allows (its section 8). Release 1.7 replaces releases 1.0 to
1.4 with the same pins, outline and LEF abstract, and release 1.6
replaces release 1.5. The sections on the withdrawn releases give the
slot, clocks and figures that the delivered releases keep.

The block is a fixed rectangle of 223.328 x 139.590 µm. It routes signals on
M1 to M7, has its supply pins on M8 and M9, and leaves one M7 track in three
free for the accelerator's buses. Unless a figure names another run, it
comes from run 009, the sign-off of the recovered layout of release 1.0.
Release 1.0 (run 010) rebuilt that layout from a clean clone to the
identical DEF, with the same figures.

Release 1.1 is an ECO on that layout (run 011). It changes one rule of the
ring node's CONFIG register and VERSION (Interface Specification, section
8), with 10 cells added and 4 removed in the ring node, no cell moved and
the clock tree kept. Its outline, pins, LEF abstract and port budgets are
those of 1.0, and its worst setup and hold slacks at SS and FF differ from
1.0's by less than 0.1 ps (section 10). ``make handoff`` writes the 1.1 views
into ``build/handoff/1.1/``, and ``make handoff RELEASE=1.0`` the 1.0
views into ``build/handoff/1.0/``.

Release 1.2 adds the 1.25 GHz grade (section 11): release 1.1's function
laid out again with ``clk`` at 800 ps in the same slot, with the same
outline, pins and LEF abstract. ``make handoff RELEASE=1.2`` writes its
views into ``build/handoff/1.2/``. Release 1.3 (section 12) is that grade
laid out again with spare cells, with the job-start change made in metal
on them. Sections 2 to 10 give the 1.125 GHz grade unless they name the
other.

============  ============================  =================================================
View          File                          Contents
============  ============================  =================================================
GDS           ``corregidor_mhe.gds``        layout, the six macros as empty cells
LEF abstract  ``corregidor_mhe.lef``        size, pins, obstructions, reserved M7 tracks open
Liberty, SS   ``corregidor_mhe_SS.lib``     timing model at SS, functional mode
Liberty, FF   ``corregidor_mhe_FF.lib``     timing model at FF, functional mode
Netlist       ``corregidor_mhe.v``          netlist, flat, scan chains stitched
Parasitics    ``corregidor_mhe_SS.spef``,   sign-off's extraction of the layout
              ``corregidor_mhe_FF.spef``
Constraints   ``corregidor_mhe_func.sdc``,  mode constraints with the clock arrival of each
              ``corregidor_mhe_shift.sdc``  corner written in
Vt report     ``corregidor_mhe_vt.txt``     Vt mix and leakage at TT, 25 C, of the closed
                                            and the recovered database (1.0), or of the
                                            recovered database and the ECO's (1.1)
============  ============================  =================================================

2 Views and Corners
===================

2.1 Corners
-----------

Sign-off times both modes (``func`` and ``shift``) at the three corners
below, with 5% OCV derates on cells and wires, 27 ps setup and 8 ps hold
uncertainty. Setup is binding at SS and hold at SS and FF. The typical
corner serves power, IR drop, clock slew and leakage.

======  ==============  ====================================  ===========================
Corner  Conditions      Used for                              View
======  ==============  ====================================  ===========================
SS      0.63 V, 100 C   setup, hold                           ``corregidor_mhe_SS.lib``
FF      0.77 V, 0 C     hold                                  ``corregidor_mhe_FF.lib``
TT      0.70 V, 25 C    power, IR drop, clock slew, leakage   Vt report
======  ==============  ====================================  ===========================

2.2 Parasitics
--------------

The kit has one set of RC rules, so a single extraction of the routed
layout serves every corner. In run 009 the sign-off's SS, TT and FF SPEF
files are identical, and both hand-off SPEF files are copies of that
extraction. Hold at FF is therefore timed with the same wire RC as setup at
SS, and no RC spread between corners is modelled.

2.3 Macros
----------

The four ``fakeram_256x128`` and two ``fakeregfile_64x64`` macros have a
typical Liberty view only (0.7 V, 25 C), which is read at every corner.
Their instances carry a 10% derate on cell delay (0.90 early, 1.10 late) in
both mode SDC files. The kit has no layout for them, so they are empty cells
in the GDS, and DRC and LVS at the top level take them as black boxes by
their LEF pins, as the block's sign-off did. The following figures rest on
these models and are estimates:

- timing of every path that starts or ends at a macro pin,
- the block's power, whose macro share is the typical Liberty figure plus
  the specification's 2.0 mW for each 256x128 macro and 1.0 mW for each
  64x64 macro,
- the IR drop of section 4, which is computed at that power,
- the macro leakage of the Vt report.

2.4 Timing models
-----------------

Each Liberty model is written in a session that loads one corner's cell
libraries, the sign-off's parasitics and the functional constraints without
their input driver. The models therefore hold the functional mode
(``test_mode`` and ``scan_en`` at 0). Scan shift at the top level is timed
on the netlist with its SPEF and ``corregidor_mhe_shift.sdc``. The ``clk``
and ``ring_clk`` pins carry ``min_clock_tree_path`` and
``max_clock_tree_path`` arcs, so the insertion delay of section 5 is part
of every arc from those pins. The models are written by OpenSTA, the
sign-off's timer, and give no minimum period or pulse width, since the
paths inside the block are signed off in the block.

3 Outline and Pins
==================

3.1 Outline
-----------

The outline was fixed for the frozen RTL by the derivation in the Hash
Engine Specification, section 8.1, and is the same in every view. Its
figures are as follows.

==================  ==============================================
Item                Value
==================  ==============================================
Die                 0 0 223.328 139.590 µm (31,174 µm², 1.600:1)
Core                1.080 1.080 222.210 138.510 µm
Rows                509 rows of 0.270 µm, site ``asap7sc7p5t``
==================  ==============================================

3.2 Pin map
-----------

Every signal pin is a rectangle on the die edge. The table gives the pins of
run 009 by group, with the span of the pin centres along the edge, measured
from the south edge of the die. Within a group the pins run northward in
the order given, buses from bit 0.

=====================================================  =====  =====  ================  ==========
Pins, in order                                         Edge   Layer  Centres y (µm)    Pitch (nm)
=====================================================  =====  =====  ================  ==========
``ring_in_valid``, ``ring_in_data[0:40]``              west   M6     31.504 to 36.752  128
``ring_out_valid``, ``ring_out_data[0:40]``            west   M4     32.172 to 36.108  96
``din_valid``, ``din_ready``, ``din_data[0:127]``      west   M4     40.044 to 52.428  96
``clk``, ``ring_clk``, ``rst_n``, ``ring_rst_n``,      west   M6     46.224 to 46.864  128
``test_mode``, ``scan_en``
``scan_in[0:15]``                                      west   M6     46.992 to 48.912  128
``dout_valid``, ``dout_ready``, ``dout_data[0:127]``   east   M4     44.796 to 89.244  336 or 384
``scan_out[0:15]``                                     east   M4     89.580 to 94.764  336 or 384
=====================================================  =====  =====  ================  ==========

An M4 pin is 84 nm deep and 24 nm wide, an M6 pin 69 nm deep and 32 nm wide.
The north and south edges carry no signal pin. The east pins are spread over
50 µm about the middle of the edge, so the wires of the digest output do not
crowd one band.

3.3 Reserved M7 tracks
----------------------

M7 runs vertically with a 64 nm pitch from a 16 nm offset. Every third track
from the first is reserved for the top level over the whole height of the
block, at x = 0.016 + 0.192 j µm for j = 0 to 1163 (1,164 tracks in run
009). The last reserved track lies at 223.312 µm, as far from the east edge
as the first lies from the west edge, so the pattern is symmetric about the
centre of the block. The block's M7 shapes, its power straps and via
landings included, lie on the other two tracks of each three. The LEF
abstract obstructs M1 to M9 over the whole die except the reserved tracks
and their spacing.

An instance keeps the reserved tracks on the top level's M7 grid when its
x origin lies on the top's own pattern, that is at x_top − 0.016 µm plus a
whole number of 0.192 µm steps, where x_top is a reserved track of the top
level. A copy mirrored about the y axis keeps the pattern because of its
symmetry, but its west and east pins change sides. A copy mirrored about
the x axis keeps every pin on its edge.

4 Power
=======

4.1 Power pins
--------------

The grid has M1 and M2 rails, M7 straps in pairs every 1.344 µm on
unreserved tracks, M8 straps of 1.6 µm every 5.4 µm and M9 straps of 3.2 µm
every 10.752 µm. The M9 straps are the block's power pins over the core
height. The M8 straps run out to the west and east edges, where their ends
are pin shapes too. The pins of run 009 are listed below.

===  =====  ===========  =================================  ============================
Net  Layer  Count        Position of the centres (µm)       Size (µm)
===  =====  ===========  =================================  ============================
VDD  M9     21           x = 5.080 + 10.752 k, k = 0 to 20  3.2 wide, y 1.071 to 138.519
VSS  M9     20           x = 9.280 + 10.752 k, k = 0 to 19  3.2 wide, y 1.071 to 138.519
VDD  M8     26 per edge  y = 3.08 + 5.4 k, k = 0 to 25      1.6 tall, 0.04 deep
VSS  M8     25 per edge  y = 5.68 + 5.4 k, k = 0 to 24      1.6 tall, 0.04 deep
===  =====  ===========  =================================  ============================

4.2 Feed assumed by the analysis
--------------------------------

The static IR drop was computed with ideal supplies at fixed points on the
block's own M9 straps. These stand for top-level supply straps that cross
the block horizontally every 20 µm, VDD and VSS in turn from y = 10 µm, and
connect to every M9 strap of their net. VDD is fed at y = 10, 50, 90 and
130 µm on each of its 21 straps (84 points), and VSS at y = 30, 70 and
110 µm on each of its 20 straps (60 points). The top level must feed every
M9 strap of each net at least that densely. The analysis holds for an
instance whose feed rows fall at these heights. Other heights, which a
shifted or flipped instance sees, were not analysed.

4.3 IR drop
-----------

The specification limits the static drop to 3% of the supply per rail for
the block and the top level together, since their drops add. The table
gives the block's own drop at TT (0.70 V) at the workload's power of
62.5 mW in run 009, and what is left to the top level.

=====  =================  ==============  =================  ====================================
Rail   Block, run 009     Specification   Left to the top    Worst point in the block
=====  =================  ==============  =================  ====================================
VDD    1.15% (8.07 mV)    3% (21.0 mV)    1.85% (12.93 mV)   ``u_ctx_input`` at (125.26, 84.72)
VSS    1.28% (8.95 mV)    3% (21.0 mV)    1.72% (12.05 mV)   ``u_ctx_result`` at (125.26, 54.72)
=====  =================  ==============  =================  ====================================

The worst point of both rails lies at a context memory, whose power is
assumed, so these figures are estimates. The top level's own drop is
counted from its supply to the feed points of section 4.2.

5 Clocks
========

5.1 Insertion delay and skew
----------------------------

``clk`` (889 ps) and ``ring_clk`` (4.0 ns) enter at the west edge and are
asynchronous to each other. In the shift mode both run at 10 ns. Every
crossing between them is inside the block, so the top level needs no
relation between them. Each tree is built from its pin, ``clk`` through
clock gates to 11,689 flip-flops and the six macros, ``ring_clk`` to 134
flip-flops. The table gives the arrival at the flip-flops from the clock
pin in ps, midway between early and late, from the clock reports of run
009, which time the flow's own extraction. The functional and shift modes
give the same figures. Global skew covers flip-flops and macro pins. Port
offset is the largest distance of a port register from the mean arrival at
the flip-flops.

======  ============  =====  =====  ======  ===========  ==============  ===========
Corner  Clock         Least  Mean   Latest  Global skew  Port registers  Port offset
======  ============  =====  =====  ======  ===========  ==============  ===========
SS      ``clk``       327.7  337.8  359.8   52.3         537             10.6
SS      ``ring_clk``  66.6   67.4   68.3    1.7          85              0.8
FF      ``clk``       175.2  182.7  194.8   29.7         537             6.8
FF      ``ring_clk``  33.4   34.6   35.7    2.3          85              1.1
======  ============  =====  =====  ======  ===========  ==============  ===========

The macro clock pins of ``clk`` arrive up to 42.1 ps (SS) and 22.1 ps (FF)
after the mean flip-flop arrival, at ``u_ctx_input``, so the latest
``clk`` sink is that macro at 379.9 ps (SS). The worst slew at a sink is
60.0 ps at SS and 31.1 ps at FF. The ``clk`` tree has 745 buffers in 8
levels and 158 clock gates, the ``ring_clk`` tree 5 buffers in one level.

5.2 Constraints for the neighbours
----------------------------------

The port delays of the hand-off SDC count from the clock's mean arrival at
the block's port registers, not from the clock pin, so the insertion delay
is part of neither the block's nor the neighbour's share. A neighbour meets
its share only when its own clock arrives at that same time, so the top
level balances the neighbours' registers to the block's clock pin plus the
insertion delay. The sign-off of run 009 measured that mean arrival on its
own extraction as follows, in ps. The port registers lay within 8.4 ps of
it at SS, against the sign-off's limit of 44.45 ps (5% of the period).

======  =======  ============
Corner  ``clk``  ``ring_clk``
======  =======  ============
SS      339.3    66.1
TT      240.6    45.2
FF      184.1    34.1
======  =======  ============

The SDC holds that arrival for each corner as numbers (early and late
rising arrival at one reference register, derates included). The Tcl
variable ``corner`` selects them and must be set in the global namespace
before the file is read. The file stops with an error when it is missing or
is neither ``SS`` nor ``FF``. A flat timing of one instance at SS reads the
kit's SS cell libraries and the two macro libraries, and then the views as
follows.

::

    set corner SS
    read_verilog corregidor_mhe.v
    link_design corregidor_mhe
    read_spef corregidor_mhe_SS.spef
    read_sdc corregidor_mhe_func.sdc

Input delays add the late arrival for setup and the early arrival for hold,
and output delays take them off. The file needs nothing of the sign-off
tools. ``make handoff`` times the hand-off netlist, SPEF and SDC in a fresh
timer session and holds their worst setup and hold slack within 5 ps of
the sign-off's at SS and FF in both modes.

6 Resets
========

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are active low
and may be asserted and released asynchronously, because the block
synchronizes each on both edges. Each instance has its own pair, and either
may be applied while its neighbours run. The clocks must run during a
reset. The timing of this section is for ``test_mode`` = 0, and the
Interface Specification, section 6, gives a reset with ``test_mode`` = 1.
The minimum low times and the effect of each reset alone are given below
(Interface Specification, section 4).

.. list-table::
   :header-rows: 1
   :widths: 12 20 38 30

   * - Reset
     - Minimum low time
     - Effect
     - First access after it
   * - ``rst_n``
     - 16 clk cycles
     - Subtrees in flight, buffered leaves and queued roots are discarded.
       ``din_ready`` and ``dout_valid`` go low. RUN, CONFIG, the errors and
       SUBTREES are kept, and the ring keeps working.
     - ``din_ready`` rises within 8 clk cycles of the release when RUN is 1,
       or once RUN is written 1.
   * - ``ring_rst_n``
     - 4 ring_clk cycles and 16 clk cycles
     - RUN is cleared, CONFIG set to 8, the errors and SUBTREES cleared.
       Words reaching the node are lost. Subtrees in flight complete.
     - The first ring word is accepted at the 3rd ``ring_clk`` edge after
       the release.
   * - both
     - both minimums
     - both effects
     - ``din_ready`` stays low until RUN is written 1.

A core reset clears ``din_ready`` and ``dout_valid`` at the 3rd clk edge
after ``rst_n`` falls at the latest, and resets the logic behind them one
edge later. A transfer at any edge up to the one that clears the port
completes. The node is in ring reset from the 2nd ``ring_clk`` edge after
``ring_rst_n`` falls until the 3rd edge after it rises. Edge counts can move
one edge later when a reset pin changes inside a synchronizer's setup
window.

7 Port Budgets
==============

The neighbours' external delays are fixed by the specification. What is
left of the period after the external delay and 27 ps of setup uncertainty
is the block's share (Hash Engine Specification, section 9.3). The table
gives both with the worst slack of each port group in run 009, setup at SS
and hold at FF, on the sign-off's extraction in the sign-off's timer. The
scan ports are given in the shift mode, the others in the functional mode.

===================================  ======  ========  ===========  =============  ============
Ports                                Period  External  Block share  Setup SS (ps)  Hold FF (ps)
===================================  ======  ========  ===========  =============  ============
``din_valid``, ``din_data`` (in)     889 ps  445 ps    417 ps       126.3          29.9
``din_ready`` (out)                  889 ps  445 ps    417 ps       151.9          97.6
``dout_valid``, ``dout_data`` (out)  889 ps  355 ps    507 ps       276.4          59.5
``dout_ready`` (in)                  889 ps  355 ps    507 ps       17.8           26.2
ring inputs                          4.0 ns  1.8 ns    2.173 ns     2,025.6        11.9
ring outputs                         4.0 ns  1.8 ns    2.173 ns     1,993.4        54.5
``scan_in``, ``scan_out`` (shift)    10 ns   4.0 ns    5.973 ns     5,582.2        14.5
===================================  ======  ========  ===========  =============  ============

The budgets assume that each neighbour's clock arrives together with the
block's mean arrival at its port registers (section 5.2), and that the
external delay covers the neighbour's own logic, wire and setup. The
minimum external delay is 0 ps on every port. A neighbour must therefore
hold its outputs to the block until that arrival, and the block holds its
own outputs until then, so a capturing register in a neighbour may need no
hold time beyond it. ``din_valid`` must not depend on ``din_ready``.

``dout_ready`` is not registered in the block. It drives the load of the
129-bit output register and the queue pop, so its 507 ps share covers that
fanout, and it has the least setup slack of the port groups. The scan ports take the budget of the
digest port on their edge in the functional mode (or of the ring, for
``scan_in[15]`` and ``scan_out[15]``), and 4.0 ns of the 10 ns period in the
shift mode.

8 Ring of 24 Instances
======================

The instances are chained ``ring_out`` to ``ring_in``, with the ring
controller closing the loop. Both pin groups are on the west edge (section
3.2). Each node registers ``ring_in`` and drives ``ring_out`` from a
register, so a word takes two ``ring_clk`` cycles per node and the link
between neighbours has nearly the whole 4 ns period. The ring has no flow
control, and the controller may send one word every cycle. A word is 41
bits, qualified by ``ring_*_valid`` (Interface Specification, section 3).

To start a job, the controller can broadcast CONFIG to every instance and
then raise RUN on the idle ones. From release 1.1 an instance that is still
running accepts the write when it holds the same size, without setting
CONFIG_ERROR, so the error bit marks only a write that was refused. An
instance of 1.0 reads VERSION 0x0100 and sets CONFIG_ERROR on any CONFIG
write while RUN is 1.

The controller reaches the n-th instance after itself (n = 0 for the first)
with hops = n. The 5-bit field reaches 32 instances. Each node passing a
word with hops not 0 decrements it, and the target executes the word, sets
done and returns the register value in the data field. A word that meets
no node in ring reset comes back to the controller after 48 ``ring_clk``
cycles plus the controller's own registers (Interface Specification,
section 7). A word that returns with done clear has addressed no instance.

A node in ring reset neither executes nor forwards a word, and
``ring_out_valid`` stays low for it, whatever the word's target. A ring
reset of one instance therefore breaks the ring for the time given in
section 6, and the controller must time out after the ring latency.

The ring inputs have the block's least hold slack, 11.9 ps at FF against a
minimum external delay of 0 ps (section 7). The hold of each link therefore
depends on the ``ring_clk`` skew between the two instances, which only a
top-level timing can check.

9 Scan
======

The block is fully scanned with 16 chains, stitched by location from west
to east in horizontal bands. Chain i runs from ``scan_in[i]`` to
``scan_out[i]``. The chains of run 009 are as follows, 11,823 scan
flip-flops in all.

====================================  ============  ============  ===================
Chains                                Clock         Flip-flops    At ``scan_out``
====================================  ============  ============  ===================
0 to 2, 4 to 6, 8 to 10, 12 and 13    ``clk``       779 each      inverted
3, 7, 11 and 14                       ``clk``       780 each      true
15                                    ``ring_clk``  134           true
====================================  ============  ============  ===================

Each flip-flop feeds the next from its inverting output, so a chain of odd
length delivers the shifted data inverted. Shift uses the settings below,
with both clocks at 10 ns (100 MHz).

=============  ========  =========  ==========================================
Pin            func      shift      Effect when 1
=============  ========  =========  ==========================================
``test_mode``  0         1          reset synchronizers bypassed, so ``rst_n``
                                    and ``ring_rst_n`` act directly
``scan_en``    0         1          scan enable of every scan flip-flop and
                                    test enable of every clock gate
=============  ========  =========  ==========================================

Both pins are static in each mode and are held by case analysis in the
mode SDC files. The shift mode's port delays are 4.0 ns of the 10 ns period
at every port, counted like those of section 7.

10 Verification Status
======================

The table lists what was run on the layout of run 009 and its result.

====================================================  ================================================
Check                                                 Result in run 009
====================================================  ================================================
Sign-off (``signoff run``), both modes at SS, TT, FF  SIGNOFF PASS in run 009b, 28 checks pass and 6
                                                      do not apply. Run 009 had failed ``record``
                                                      alone, whose figures came from an earlier
                                                      layout.
Setup, worst                                          +9.6 ps (func, SS), +189.9 ps (shift, SS)
Hold, worst                                           +11.9 ps (FF, ``ring_in_data[39]``)
Port-register skew                                    8.4 ps at SS (sign-off's limit 44.45 ps)
Static IR drop                                        VDD 1.15%, VSS 1.28% (estimate, section 4.3)
Power, workload at TT                                 62.5 mW, 35.0 mW of it in the macros (estimate)
Vt mix of the recovered netlist                       SLVT 0.9%, LVT 2.0%, RVT 97.1%
Leakage of the cells at TT, 25 C                      33.1 µW closed, 12.1 µW recovered, and
                                                      773.4 µW in the macros (estimate)
Path groups, sign-off extraction against the flow's   pass
Floorplan and scan targets                            pass, utilization 48.07% at the floorplan
Scan shift through every chain, and its self-test     pass
Four-state simulation after reset                     pass
Mutants caught by the testbench                       29 of 30, and 18 of 20 in control logic
Hand-off views (``make handoff``), their check and    pass, every worst slack within 0.02 ps of the
timing against the sign-off                           sign-off's (run 009, section 5)
====================================================  ================================================

The ECO of release 1.1 was signed off on its own (run 011), and again
from a clean clone in run 012, whose release run passed with nothing open.
Both gave the results below.

====================================================  ================================================
Check                                                 Result in run 011
====================================================  ================================================
Sign-off of the ECO's configuration                   SIGNOFF PASS, 30 checks pass and 4 do not apply,
                                                      with the goal at 47 rerouted nets; held to 45,
                                                      ``goals`` is open on that item
Frozen against 1.0                                    ports, pins, pin order, outline and clock tree
                                                      unchanged, no cell moved or resized
Cells added and removed                               10 and 4, all in the ring node
Setup, worst                                          +9.6 ps (func, SS), +189.9 ps (shift, SS)
Hold, worst                                           +11.9 ps (FF, ring inputs)
Static IR drop, power                                 VSS 1.28%, 62.5 mW at TT (estimates)
Vt mix of the ECO's netlist                           SLVT 0.9%, LVT 2.0%, RVT 97.1%, 12.1 µW
Own checks of the ECO's database                      pass, and the seven mutants of the changed
                                                      lines are caught by the testbench
====================================================  ================================================

The following was not run or rests on models:

- No top-level flat timing was run. The links between instances (ring,
  digest streams, scan) are timed only against the budgets of section 7.
- The sign-off's DRC deck ran on 65 of the die's 322 windows, and its LVS
  traced the metal to the cells' pins without device extraction, since the
  kit has no LVS deck. Both took the macros as black boxes by their LEF
  pins.
- The Liberty models were not compared with a flat timing of a netlist
  that holds several instances.
- Timing through the macros, the block's power and IR drop, and the macro
  leakage rest on typical-only models and are estimates (section 2.3).
- The IR drop was computed for the feed of section 4.2 only.
- The scan shift simulation runs without delays. It shows each chain's
  connection, length and polarity, not its shift timing, which the
  sign-off's ``shift`` mode covers. No test patterns were generated and no
  fault coverage was measured.
- The testbench holds one instance and stands for three further nodes of the
  ring itself. A ring of 24 instances was not simulated.
- Three mutants (2, 99 and 103) survive the block's testbench in the
  sign-off's mutant check. Runs 020 and 021 list them and give the reasoning
  that no port sequence shows them, which was not proved.

11 Release 1.2: Speed Grade at 1.25 GHz (Withdrawn)
===================================================

11.1 Slot
---------

The 1.25 GHz grade is the cell ``corregidor_mhe`` of release 1.1 (INFO.VERSION
0x0101), implemented again from synthesis with ``clk`` at 800 ps. Its outline,
pins, pin order, macro placement, power grid and reserved M7 tracks are those
of the 1.125 GHz grade, and its LEF abstract is identical to 1.0's, so either
grade drops into each of the 24 slots. The views are those of section 2, from
run 014, in ``build/handoff/1.2/``. The SDC files give ``clk`` 800 ps and
bound the crossings and reset inputs to 800 ps. Everything else in sections 3
to 9 applies unchanged, including the ring, the resets and scan.

11.2 Clocks
-----------

The top level balances the fabric to the block's mean ``clk`` arrival, which
the grade holds within 10 ps of 1.0's. The table gives the sign-off's mean
over the flip-flops in runs 009 and 014, which the hand-off SDC carries as
the port delays' reference, and the views' clock insertion, in ps.

====================================  ========  ========  ========  ========
Figure                                1.0 SS    1.2 SS    1.0 FF    1.2 FF
====================================  ========  ========  ========  ========
Mean ``clk`` arrival, flip-flops      339.3     338.3     184.1     186.7
``clk`` insertion in the views        --        336.8     --        184.0
Mean ``ring_clk`` arrival             66.1      82.8      34.1      43.9
====================================  ========  ========  ========  ========

The ``ring_clk`` tree of the grade has 11 buffers in 2 levels against 5, and
arrives about 17 ps later at SS. The ring ports keep more than 2 ns of setup
slack, and the top takes the ring's reference arrival from the grade's
hand-off SDC.

11.3 Port budgets
-----------------

With the external delays held, the block's share of the period shrinks by
89 ps. The table gives the shares and the worst slack of each port group in
run 014, setup at SS and hold at FF, as in section 7.

===================================  ======  ========  ===========  =============  ============
Ports                                Period  External  Block share  Setup SS (ps)  Hold FF (ps)
===================================  ======  ========  ===========  =============  ============
``din_valid``, ``din_data`` (in)     800 ps  445 ps    328 ps       40.3           21.8
``din_ready`` (out)                  800 ps  445 ps    328 ps       61.5           95.0
``dout_valid``, ``dout_data`` (out)  800 ps  355 ps    418 ps       235.0          57.1
``dout_ready`` (in)                  800 ps  355 ps    418 ps       15.1           28.4
ring inputs                          4.0 ns  1.8 ns    2.173 ns     2,038.7        12.2
ring outputs                         4.0 ns  1.8 ns    2.173 ns     2,002.3        53.4
``scan_in``, ``scan_out`` (shift)    10 ns   4.0 ns    5.973 ns     5,667.3        14.5
===================================  ======  ========  ===========  =============  ============

The hand-off check found every port arc of the grade's views within these
budgets at SS and FF. ``din`` keeps 40 ps of setup, so a neighbour whose
clock lands more than that after the block's mean arrival misses it.

11.4 Power and leakage
----------------------

The workload at TT at 800 ps takes 69.4 mW, 38.8 mW of it in the macros, whose
power the specification assumes at 2.22 and 1.11 mW each (estimate). The
static IR drop is 1.42% on the worse rail with the feed of section 4.2. The
recovered netlist is 1.4% SLVT, 3.8% LVT and 94.8% RVT, and its cells leak
15.9 µW at TT, 25 C, against 32.4 µW before the recovery (12.1 µW in 1.0).
The macros add 773.4 µW (estimate).

11.5 Verification status
------------------------

The table lists what was run on the grade's layout in run 014.

====================================================  ================================================
Check                                                 Result in run 014
====================================================  ================================================
Sign-off (``signoff run``), both modes at SS, TT, FF  SIGNOFF PASS, 29 checks pass and 5 do not apply
Setup, worst                                          +13.1 ps (func, SS), +149.1 ps (shift, SS)
Hold, worst                                           +12.2 ps (FF, ring inputs)
Frozen against 1.0                                    ports, pins, pin order and outline unchanged
Mean ``clk`` arrival against 1.0's                    within 10 ps at SS and FF (section 11.2)
Path groups, sign-off extraction against the flow's   pass, every group met at 800 ps
Floorplan and scan targets                            pass, utilization 48.36% at the floorplan
Scan shift through every chain, and its self-test     pass
Four-state simulation after reset                     pass
Hand-off views, their check and timing                pass, LEF identical to 1.0's, every worst slack
                                                      within 0.65 ps of the sign-off's
====================================================  ================================================

Release 1.2 (run 015) rebuilt the identical layout from clean clones, where
``make signoff`` and the grade's release run gave SIGNOFF PASS again and
the hand-off views came out the same but for the order of two arcs of
``ring_rst_n`` in the FF view. What section 10 lists as not run or
resting on models holds for the grade too.

12 Release 1.3: Spare Cells and Job Start (Withdrawn)
=====================================================

12.1 Slot and views
-------------------

Release 1.3 is the 1.25 GHz grade laid out again with spare cells, so that
later changes of its control logic can be made in metal. Its base
(INFO.VERSION 0x0101) has release 1.1's function and the grade's
synthesis, and the job-start change is made in metal on that base
(INFO.VERSION 0x0102). The slot is that of section 11. The LEF abstract is
identical to 1.0's, and the port budgets, clocks and set of views are those
of release 1.2. ``make handoff RELEASE=1.3`` writes the views of the ECO's
layout into ``build/handoff/1.3/``, and its Vt report holds the base's
recovered database and the ECO's.

12.2 Spare islands
------------------

The block contains 37 spare islands of 28 RVT cells, 1,036 cells or 1.72%
of the placed standard cells. Of these, 35 stand on a 7 x 5 grid over the
core, moved beside the SRAMs where a grid place falls on one, and two stand
beside the ring node and the sequencer. No standard cell is farther than
25 µm from an island. An island holds 23 gates (inverters, a buffer, NAND2,
NOR2, AND2, OR2, AOI21, OAI21, AOI22, OAI22, XOR2 and XNOR2), three tie
cells and two non-scan flip-flops with D tied low. The Hash Engine
Specification, section 11, derives the places and the mix.

The spare flip-flops are sinks of an ungated branch of ``ring_clk`` in the
ring node's island and of ``clk`` in every other, and they are on none of
the 16 scan chains of section 9. A buffer at the root of the ``clk`` tree
keeps the mean arrival within 10 ps of 1.0's, as the table below gives in
ps. The hand-off constraints carry the layout's own arrival at each corner.

==============================  ========  ========  ========  ========
Mean ``clk`` arrival            1.0 SS    1.3 SS    1.0 FF    1.3 FF
==============================  ========  ========  ========  ========
Flip-flops                      339.3     340.4     184.1     188.8
Port registers                  341.9     333.2     186.9     188.0
==============================  ========  ========  ========  ========

12.3 Changes in metal
---------------------

A change made on the spares keeps every cell where it is. It rewires free
spares near the logic that it joins and routes only the nets whose pins
change, holding every other wire and the reserved M7 tracks. The base
layers, ports, pins, pin order, outline and clock tree stay those of the
base, so the top level receives the same LEF abstract in the same slot, new
GDS, netlist, timing and parasitic views, and a new INFO.VERSION. A change
must fit in the free spares near its logic. A spare flip-flop brought into
use is on no scan chain, and one that needs a reset takes it through a
spare gate. The job-start change took 25 gates in the ring node's island
and its two nearest neighbours and routed 56 nets again, and the ring
node's setup slack in the flow's timer did not change.

12.4 Job start
--------------

A CONTROL write that raises RUN (bit 0 is 1 while RUN is 0) clears
STATUS.RANGE_ERROR and PAD_ERROR as they stand in that ring cycle, so an
idle instance needs no STATUS write before a job. CONFIG_ERROR is kept. An
instance that keeps RUN at 1 from one job to the next, or restarts after a
core reset alone, sees no raise and still needs a write of 1 to STATUS bits
[18:17]. The error of a leaf transferred shortly before a raise may be kept
or cleared, so the controller reads a job's STATUS at least 8 ``ring_clk``
cycles after its last leaf. The Interface Specification, section 3.6, gives
the full behaviour.

12.5 Telling the parts apart
----------------------------

The controller reads INFO.VERSION of every instance once after a ring reset
and treats each part as listed below. Instances of different versions can
share one ring (Interface Specification, section 7).

=======  ================================  ======================================
VERSION  Parts                             Before each job
=======  ================================  ======================================
0x0100   release 1.0                       write 1 to STATUS bits [18:17]
0x0101   releases 1.1 and 1.2, 1.3 base    write 1 to STATUS bits [18:17]
0x0102   releases 1.3 to 1.7               none where the job starts with a raise
=======  ================================  ======================================

13 Release 1.4: Power Recovery (Withdrawn)
==========================================

13.1 Slot and views
-------------------

Release 1.4 is a new base of the 1.25 GHz grade with release 1.3's
function (INFO.VERSION 0x0102) and clock gates added for power, laid out
with release 1.3's spare plan. The slot, the LEF abstract, the port
budgets, the clocks and the set of views are those of release 1.3, and the
controller treats it as release 1.3. ``make handoff RELEASE=1.4`` writes
its views into ``build/handoff/1.4/``. The mean ``clk`` arrival is held
within 10 ps of 1.0's as the following table gives in ps (project's clock
report, flow extraction), and the hand-off constraints carry the layout's
own arrival at each corner.

====================  ======  ======  ======  ======
Mean ``clk`` arrival  1.0 SS  1.4 SS  1.0 FF  1.4 FF
====================  ======  ======  ======  ======
Flip-flops            339.3   342.3   184.1   192.8
Port registers        341.9   339.1   186.9   194.0
====================  ======  ======  ======  ======

13.2 Power by state
-------------------

The following table gives the power of one instance and of the
accelerator's 24 at TT, logic and macros apart, in mW. The workload is the
testbench's sustained workload at 800 ps (sign-off, run 022). The idle
states are the project's own figures in a window that starts 1,000
``clk`` cycles after the last root (section 13.3). Scan shift is a
vectorless estimate at 100 MHz with every gate open. The macros' figures
rest on typical-only models that charge the clock pins at every edge,
whatever the chip enable, and on the specification's assumption at the
workload, so they are estimates and far above what an idle SRAM draws.

===================  ==========  =========  ===========  ============
State                Logic, one  Logic, 24  Macros, one  Release 1.3,
                                            (estimate)   logic, one
===================  ==========  =========  ===========  ============
Workload             25.43       610.3      38.81        30.40
Idle, RUN at 1       1.94        46.5       27.67        8.25
Idle, RUN at 0       1.50        36.1       27.67        7.85
Scan shift, 100 MHz  6.32        151.7      2.97         6.08
===================  ==========  =========  ===========  ============

Glitch power is not counted in any of these figures. The idle figures
start the final netlist from X. From a random start (run 024) release 1.4
reads the same 1.94 and 1.50 mW, and release 1.3 reads 8.40 and 8.00 mW,
because its clocked flip-flops that were never written then hold a known
state.

13.3 Idle states and wake
-------------------------

An instance is idle once its last root has left at ``dout``, with RUN
kept at 1 (waiting for leaves) or cleared over the ring. Within the 32
cycles after which the RTL checks them, every clock gate closes: the coarse gates of the sequencer, the
linear layer, the digest output and the stage behind the digest input
register, and every fine gate below them and in the lanes. What stays
clocked is the digest input register and ``din_ready``, the reset
synchronizers, the ring node, the sequencer's lane frame counter and the
spare flip-flops, 433 registers in all, and the clock trunk above the
gates.

No wake sequence is needed, and the controller brings an idle instance
back as it starts any job. With RUN at 1 the instance keeps
``din_ready`` high and takes a leaf in any cycle: the leaf enters the
input register on the free clock, and its valid opens the stage gate and,
through the sequencer's events, the other gates for the next edge.
With RUN at 0 the controller raises RUN over the ring as in release 1.3
(section 12.4). Throughput is unchanged at 605 cycles a compression.

13.4 Gate activity for a power model
------------------------------------

A top-level power model can take an instance's logic power as the sum of
an idle floor and the gated units' share while they work. The floor is
the idle figure of section 13.2, and the following table gives each coarse
gate's share of open cycles in the workload, with the sequencer's and the
linear layer's gates open while any subtree is in flight.

================================  ==========  ======================================
Gate                              Open        Opens on
================================  ==========  ======================================
``u_sequencer.u_gate_unit``       99.8%       a leaf, a RUN change, a busy slot or a
                                              pending op, for 3 cycles after
``u_linear.u_gate_unit``          25.1%       an op, a valid entry or stage, for 2
                                              cycles after; 9 after a reset
``g_lane[k].u_lane.u_lane_gate``  89.4%       a lane start or a busy lane
``u_dout.u_gate_unit``            under 0.1%  a root in flight or held at ``dout``
``u_din.u_gate_stage``            0.2%        a word taken at ``din``
================================  ==========  ======================================

Every gate takes ``scan_en``, so in scan shift every register is clocked.
A reset of either domain opens every gate of the core for its length.

13.5 Timing margin
------------------

The block is signed off with the sign-off's timer, which counts no extra
delay where several inputs of a cell switch together. The layout tool's
timer does count one, and with it the worst ``func`` setup slack at SS
reads -39.1 ps on release 1.4 against +10.8 ps without it (release 1.3:
-6.5 ps against +10.4 ps). Hold and the FF corner do not move. A top
level that times the block with such a delay must allow for this margin.


14 Release 1.5: Compact Slot (Withdrawn)
========================================

14.1 Slot
---------

Release 1.5 is release 1.4's netlist and function (INFO.VERSION 0x0102,
clock gates and spare plan included) laid out afresh in a smaller slot of
183.392 x 114.480 µm (20,995 µm², 1.602:1). It replaces release 1.4's
views only in a hash row laid out for it. It does not drop into the 1.0
slot, whose outline, pin heights and feed rows differ. The clocks, modes,
port budgets and controller view are release 1.4's, and
``make handoff RELEASE=1.5`` writes its views into
``build/handoff/1.5/``. The following table compares the slots of one
instance and of the accelerator's 24.

====================  ===============  ===============  ==============
Slot                  Release 1.4      Release 1.5      Saved
====================  ===============  ===============  ==============
Die, one instance     31,174 µm²       20,995 µm²       10,179 µm²
Die, 24 instances     0.748 mm²        0.504 mm²        0.244 mm²
Width x height        223.328 x        183.392 x        39.936 x
                      139.590 µm       114.480 µm       25.110 µm
====================  ===============  ===============  ==============

14.2 Pins
---------

Every signal pin keeps its layer, shape, edge and order, and the pins of
each edge keep their spacing: 96 nm on M4 and 128 nm on M6 at the west
edge, the two layers alternating, and 336 to 384 nm on M4 at the east
edge. Each edge's pins move as one group by whole 192 nm steps, so they stay
on the M4 and M6 tracks of the top level. The following table gives the
span of each group from the block's south edge.

=====  ======  ===========  =====================  =====================
Edge   Pins    Layers       Release 1.4 (µm)       Release 1.5 (µm)
=====  ======  ===========  =====================  =====================
West   236     M4, M6       31.488 to 52.440       6.336 to 27.288
East   146     M4           44.784 to 94.776       32.304 to 82.296
=====  ======  ===========  =====================  =====================

14.3 Grid alignment
-------------------

The M8 and M9 straps keep the pitch, width and offsets from the block's
west and south edges of section 4.1, so an accelerator grid that lands on
release 1.4's M9 straps lands on release 1.5's where the row places the
block's south-west corner on the same grid. The M9 straps stand at
x = 5.080 + 10.752 k µm (VDD, k = 0 to 16) and 4.2 µm east of each (VSS,
k = 0 to 16), and the M8 straps at y = 3.08 + 5.4 k µm. The reserved M7
tracks stand at x = 0.016 + 0.192 j µm (j = 0 to 955) and mirror onto
themselves about the block's centre, as in section 3.3.

14.4 Supply and IR drop
-----------------------

The sign-off fed the grid at the crossings of section 4.2 within the new
height: VDD at y = 10, 50 and 90 µm and VSS at y = 30, 70 and 110 µm on
each of their 17 M9 straps (51 points each). The block's own static drop
at TT at the workload's power of 64.1 mW (25.3 mW logic) rose with the
power density, and the top level's share is 3% less release 1.5's own
figure, as the following table gives (release 1.4: 1.28% on VDD and 1.41%
on VSS, run 022). The VDD share is smaller than for release 1.4, so a row
built to release 1.4's share would exceed the limit on VDD.

=====  =======================  =======================  =================
Rail   Block, release 1.5       Left to the top level    Release 1.4, left
=====  =======================  =======================  =================
VDD    1.44% (10.1 mV)          1.56% (10.9 mV)          1.72%
VSS    1.37% (9.6 mV)           1.63% (11.4 mV)          1.59%
=====  =======================  =======================  =================

The worst points of both rails lie at the context memories, whose power
is the specification's estimate.

14.5 Clock arrival
------------------

The new row's clock tree balances to the block's mean ``clk`` arrival in
the following table, in ps (project's clock report on the flow's
extraction), which is not later than release 1.4's at either corner. The
ECO step delays the clock leaves of the digest input registers nearest
the clock port, so the port registers spread 9.7 ps at SS (release 1.4:
16.7 ps). The sign-off's own mean over every ``clk`` sink is 335.7 ps at
SS and 189.7 ps at FF (release 1.4: 344.3 and 195.0 ps), with 7.0 ps of
port skew at most. The hand-off
constraints carry the layout's own arrival at each corner.

====================  ======  ======  ======  ======
Mean ``clk`` arrival  1.4 SS  1.5 SS  1.4 FF  1.5 FF
====================  ======  ======  ======  ======
Flip-flops            342.3   338.6   192.8   191.4
Port registers        339.1   337.1   194.0   192.0
====================  ======  ======  ======  ======

14.6 Timing margin
------------------

As for release 1.4 (section 13.5), the layout tool's delay for inputs that
switch together takes the worst ``func`` setup slack at SS to -36.9 ps,
against +11.8 ps without it, on the same path of the linear layer's row
(run 027). The sign-off's timer counts no such delay, and a top level that
times the block with it must allow for this margin. The hand-off views
time within 2.6 ps of the sign-off (``make handoff RELEASE=1.5``).

15 Release 1.6: 1.333 GHz Grade in the Compact Slot
===================================================

15.1 Bin
--------

Release 1.6 runs ``clk`` at 750 ps (1.333 GHz) at SS, 0.63 V, 100 C, with
release 1.4's function (INFO.VERSION 0x0102, clock gates and spare plan) and
the input port change of the Interface Specification, section 8.
The ring clock, scan shift, port budgets and controller view are those of
the 1.25 GHz grade, and the port delays stay absolute (``din`` 445 ps,
``dout`` 355 ps, ring 1.8 ns). ``make handoff RELEASE=1.6`` writes its
views into ``build/handoff/1.6/``. The hand-off Liberty is timed at 750 ps,
so a row that runs release 1.5's views at 800 ps takes release 1.6's only
with its own clock at 750 ps.

15.2 Drop-in
------------

The LEF abstract is identical to release 1.5's, byte for byte (``make
handoff RELEASE=1.6`` compares them). The sign-off freezes the ports,
pins, pin order and outline against release 1.5's DEF with no change, and
the M8 and M9 straps, the supply points and the M7 reservation are
release 1.5's (section 14). Release 1.6 therefore replaces release 1.5's
views in a hash row laid out for the compact slot with no change to the
row.

15.3 Clock arrival and port slacks in the row
---------------------------------------------

The row's fabric and tree reducer are balanced to release 1.5's mean
``clk`` arrival at the port registers. Release 1.6's figures are given in
the following table, in ps (project's clock report, run 036).

==============================  ===========  ===========  ===========  ===========
Mean ``clk`` arrival            1.5 SS       1.6 SS       1.5 FF       1.6 FF
==============================  ===========  ===========  ===========  ===========
Flip-flops                      338.6        341.3        191.4        194.4
Port registers                  337.1        338.7        192.0        194.2
Port registers, spread          9.7          10.1         10.9         8.4
==============================  ===========  ===========  ===========  ===========

The port registers arrive 1.6 ps later at SS and 2.2 ps later at FF than
in release 1.5. Each port group's slack in the row is its sign-off slack
less that shift, given in the following table in ps. An input group
loses the shift on setup, an output group on hold, and the table charges
it to both.

====================  =================  =================
Port group            Setup at SS        Hold at FF
====================  =================  =================
``din``               +8.0               +22.9
``din_ready``         +62.7              +76.3
``dout``              +162.5             +55.3
``dout_ready``        +8.8               +31.7
``scan_in``           +9.6               +11.1
``scan_out``          +132.7             +48.3
====================  =================  =================

15.4 Current and IR drop
------------------------

The sign-off's static drop at TT at the workload's power is given in the
following table, with the block current of each rail, for the top level's
own drop check at the bin's clock (run 036). The register files' denser
M7 grid holds each rail under release 1.5's drop, so the top level's
share of section 14.4 (1.56% on VDD and 1.63% on VSS) stands for either
release.

=====  ==================  ==================  ==================  ==================
Rail   Drop, release 1.5   Drop, release 1.6   Current, 1.5        Current, 1.6
=====  ==================  ==================  ==================  ==================
VDD    1.44% (10.1 mV)     1.03% (7.2 mV)      91.6 mA             98.0 mA
VSS    1.37% (9.6 mV)      0.98% (6.9 mV)      91.6 mA             98.0 mA
=====  ==================  ==================  ==================  ==================

The current is the sign-off's total power over the supply: 68.6 mW, of
which 41.4 mW is the macros' assumed power (2.37 mW a RAM, 1.19 mW a
register file) and 27.3 mW logic.

15.5 Throughput
---------------

A compression takes 605 ``clk`` cycles on four lanes in both releases,
so an instance commits 2.204 million compressions a second at 1.333 GHz
against 2.066 million at 1.25 GHz, and the 24 instances of the row 52.9
million against 49.6 million.

15.6 Timing margin
------------------

As for releases 1.4 and 1.5 (sections 13.5 and 14.6), the layout tool's
delay for inputs that switch together takes the worst ``func`` setup
slack at SS to -46.7 ps, against +9.6 ps without it (``make
joint-inputs-paths RELEASE=1.6``, run 036). The sign-off's timer counts
no such delay, and a top level that times the block with it must allow
for this margin.

16 Release 1.7: Mended Power Base in the 1.0 Slot
=================================================

16.1 Slot and views
-------------------

Release 1.7 has release 1.6's RTL (INFO.VERSION 0x0102, clock gates,
spare plan and the input port change of the Interface Specification,
section 8) laid out with release 1.4's settings at 800 ps in the slot of
sections 2 to 10. The slot, the LEF abstract, the port budgets, the
clocks and the set of views are those of release 1.4, and the controller
treats it as release 1.4. ``make handoff RELEASE=1.7`` writes its views
into ``build/handoff/1.7/`` and compares its LEF with release 1.0's. The
port delays are absolute, so a row of the 1.125 GHz grade takes release
1.7 with its own clock at 889 ps, where every path has 89 ps more than in
the views.

16.2 Clock arrival
------------------

The mean ``clk`` arrival at the flip-flops and at the port registers is
held within 10 ps of 1.0's at SS and FF. The Hash Engine Specification,
section 15.2, gives the figures of run 039 beside those of releases 1.0
and 1.4. The hand-off constraints carry the layout's own arrival at each
corner.

16.3 Power and IR drop
----------------------

The sign-off's figures at TT at the workload (run 039) are 64.0 mW for
one instance, of which 25.2 mW is logic and 38.8 mW the macros'
estimate, and 1.536 W for 24 instances. The idle logic power is 1.89 mW
with RUN at 1 and 1.47 mW with RUN at 0, four-state. The static drop is
1.28% on VDD and 1.41% on VSS, which leaves the top level 1.72% and 1.59%
of the 3%, less than the 1.85% and 1.72% that section 4.3 gives for
release 1.0. A top level that holds its own drop to release 1.0's share
must be checked again for release 1.7.

16.4 Timing margin
------------------

The worst ``func`` setup slack at SS is +11.7 ps (lane 3 product), and the
``din`` group, which holds the path from ``din_valid`` to the ``din_ready``
register, has +13.7 ps. Hold is +13.5 ps at FF. The layout tool's delay
for inputs that switch together was not measured on this release.
