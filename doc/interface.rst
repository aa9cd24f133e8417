========================================
Corregidor-MHE Interface Specification
========================================

1 Ports
=======

``corregidor_mhe`` takes leaves on a 128-bit input stream, returns one root
per subtree on a 128-bit output stream, and is controlled through a register
ring. The streams run on ``clk`` and the ring on ``ring_clk``, which is
asynchronous to it. The compression and the tree are specified in the
Corregidor-MHE Hash Engine Specification, section 2. The ports are listed
below, with the external delay that the neighbours of the block take in the
functional mode. The ``clk`` period depends on the grade of the release
(section 8).

===================  =====  =====  ========================  ====  ==============
Port                 Dir    Width  Clock                     Edge  External delay
===================  =====  =====  ========================  ====  ==============
``clk``              in     1      0.889, 0.800 or 0.750 ns  west
``rst_n``            in     1      async                     west
``ring_clk``         in     1      4.0 ns                    west
``ring_rst_n``       in     1      async                     west
``din_valid``        in     1      clk                       west  445 ps
``din_data``         in     128    clk                       west  445 ps
``din_ready``        out    1      clk                       west  445 ps
``dout_valid``       out    1      clk                       east  355 ps
``dout_data``        out    128    clk                       east  355 ps
``dout_ready``       in     1      clk                       east  355 ps
``ring_in_valid``    in     1      ring_clk                  west  1.8 ns
``ring_in_data``     in     41     ring_clk                  west  1.8 ns
``ring_out_valid``   out    1      ring_clk                  west  1.8 ns
``ring_out_data``    out    41     ring_clk                  west  1.8 ns
``test_mode``        in     1      static                    west
``scan_en``          in     1      static                    west
``scan_in``          in     16     scan                      west  4.0 ns (shift)
``scan_out``         out    16     scan                      east  4.0 ns (shift)
===================  =====  =====  ========================  ====  ==============

``din_valid``, ``din_data`` and the ring inputs are registered next to their
pins, and ``din_ready``, ``dout_valid``, ``dout_data`` and the ring outputs
come straight from registers. ``dout_ready`` is not registered. It drives the
load of the output register and the pop of the output queue directly.

2 Digest Streams
================

2.1 Handshake
-------------

Both streams use valid and ready. A word is transferred at a rising edge of
``clk`` where valid and ready are both 1. ``din_valid`` must not depend on
``din_ready``. The sender may raise or drop ``din_valid`` at any edge, and
only transferred words count. Once ``dout_valid`` is high it stays high with
stable ``dout_data`` until the root is taken. A core reset is the one
exception, since it drops ``dout_valid``.

2.2 Digest packing
------------------

A digest holds four field elements of 31 bits, packed as follows.

==========  =========  ============================
Bits        Field      Rule
==========  =========  ============================
[30:0]      element 0  canonical, below p
[61:31]     element 1  canonical, below p
[92:62]     element 2  canonical, below p
[123:93]    element 3  canonical, below p
[127:124]   pad        zero
==========  =========  ============================

Here p = 2013265921. Every root on ``dout_data`` is canonical with a zero
pad.

2.3 Input checks
----------------

An element at or above p sets STATUS.RANGE_ERROR and is reduced to e − p,
which is then used. Pad bits that are not zero set STATUS.PAD_ERROR and are
ignored. A word can set both. The word is hashed either way. An error is
recorded in STATUS within 8 ring_clk cycles of the transfer that carried the
word, so a read that the node registers at the 8th ring_clk edge after the
transfer or later shows it. The Corregidor-MHE Hash Engine Specification,
section 7.6, derives this bound.

2.4 Input acceptance
--------------------

Leaves are taken in arrival order, and consecutive groups of N leaves form
the subtrees, where N = 2^CONFIG.LOG2_LEAVES as sampled for the current fill
(section 3.4). Within a subtree, leaves are accepted whatever the value of RUN.
A fill is the contents of one leaf bank, 256 leaves at most, and a fill
stays in flight until its last root has left on ``dout``, which frees its
slot. Back-pressure on ``dout`` therefore reaches ``din`` once both fills are
in flight.

Only a transferred word counts against the input buffer and against the
leaves that the loading fill can still take, so ``din_ready`` does not fall
for a word that is not offered. ``din_ready`` is low in the cases below, and
otherwise a leaf is taken at its first offer, the leaf that closes a fill
included:

- during a core reset, and until the core is ready after it
- while both fill slots are in flight and the loading fill has taken its
  last leaf
- at a subtree boundary while RUN, as seen by the core, is 0
- for up to 4 cycles after a leaf starts a subtree as RUN falls (section 5),
  while that leaf reaches the leaf bank
- for up to 5 cycles after the last leaf of a fill that closes at a subtree
  boundary with RUN at 1 (section 3.4), before the next leaf can start a new
  fill
- for up to 3 cycles while a leaf write waits behind hash reads of the same
  leaf bank, which can lengthen the two cases above

When ``din_ready`` is low for want of a free fill slot or of RUN, it rises
within 5 clk cycles after the slot frees or a raise of RUN executes.

2.5 Output
----------

Roots leave in subtree arrival order, each exactly once. A subtree whose
leaves have all been transferred gets its root without any further input.
The root of a subtree is sent within 602 clk cycles per compression still
due ahead of it, plus 21,000 cycles per tree level and 300 cycles, counted
from the transfer of its last leaf, or from any later clk edge, while
``dout_ready`` is high. The compressions due at that edge are those of the
subtree and of the earlier subtrees that have not finished, at most one less
than the leaves of each subtree whose root has not left. Roots leave in
order, so the levels are those of the largest of these subtrees (k for 2^k
leaves). The Corregidor-MHE Hash Engine Specification, section 6.6, derives
this bound. The block holds up to 3 roots behind ``dout`` while
``dout_ready`` is low, and hashing goes on meanwhile. Throughput is
specified in the Corregidor-MHE Hash Engine Specification, section 4.4.

3 Register Ring
===============

3.1 Ring word
-------------

The ring carries one 41-bit word per ``ring_clk`` cycle, qualified by
``ring_in_valid`` and ``ring_out_valid``. Its fields are as follows.

============  ========  ==================================================
Field         Bits      Meaning
============  ========  ==================================================
done          [40]      set by the node that executed the word
write         [39]      1 for a write, 0 for a read
hops          [38:34]   nodes still to pass before the target
register      [33:32]   register index (section 3.3)
data          [31:0]    write data, and after execution the register value
============  ========  ==================================================

3.2 Node behaviour
------------------

A node registers ``ring_in`` at each ``ring_clk`` edge and drives
``ring_out`` from a register, so a word seen at ``ring_in`` at edge t is on
``ring_out`` after edge t+1. A word registered at edge t executes at edge
t+1, where the registers take its write and ``ring_out`` takes its reply.
There is no flow control. Each valid word is handled as shown below.

=======================  ==================================================  ===============
Word at ``ring_in``      Action                                              Word forwarded
=======================  ==================================================  ===============
done 0, hops 0, read     data ← register value                               with done = 1
done 0, hops 0, write    register written if allowed, then data ← the        with done = 1
                         register value after the write
done 0, hops ≠ 0         none                                                with hops − 1
done 1                   none                                                unchanged
=======================  ==================================================  ===============

3.3 Register map
----------------

The node holds four 32-bit registers, listed below. Unused bits read 0.
Writes to unused bits and read-only fields are ignored.

====  ==========  ========  ================  =======  ===========================================
Reg   Name        Bits      Field             Access   Reset (ring)
====  ==========  ========  ================  =======  ===========================================
0     CONTROL     [0]       RUN               RW       0
1     CONFIG      [3:0]     LOG2_LEAVES       RW       8
2     STATUS      [31]      BUSY              RO       follows the core
2     STATUS      [18]      PAD_ERROR         W1C      0
2     STATUS      [17]      RANGE_ERROR       W1C      0
2     STATUS      [16]      CONFIG_ERROR      W1C      0
2     STATUS      [15:0]    SUBTREES          RO       0
3     INFO        [31:16]   VERSION           RO       0x0102
3     INFO        [3:0]     LANES             RO       4
====  ==========  ========  ================  =======  ===========================================

A write to CONFIG is accepted while RUN is 0 if bits [3:0] are 1 to 8. While
RUN is 1 it is accepted only if bits [3:0] equal the current LOG2_LEAVES, so
that the ring controller can broadcast a job's CONFIG to every instance
before it raises RUN on the idle ones. An accepted write that equals the
current value changes no bit of CONFIG and leaves CONFIG_ERROR as it was.
Every other write is rejected. CONFIG then keeps its value and
STATUS.CONFIG_ERROR is set. In both cases the word returns CONFIG as it is
after the write. The three error bits are sticky and are cleared by writing
1 to them. Writing 0 leaves them as they are. A write to CONTROL sets RUN to
bit 0 and returns CONTROL as it is after the write. A write that raises RUN
also clears RANGE_ERROR and PAD_ERROR, as section 3.6 describes.

CONFIG never changes while RUN is 1. The core samples it through a
synchronizer (section 3.4), which relies on that.

3.4 RUN and subtree size
------------------------

RUN reaches the core through a synchronizer. CONFIG is sampled by the core
at RUN's synchronized rising edge, and at the end of a core reset if RUN is
then 1. The sampled size applies from the next fill, so each subtree keeps
the size it started with.

A fill closes when its 256 leaves are in, or at a subtree boundary when RUN
has fallen at any time since the fill started. The fall is remembered even if
RUN has risen again. Once RUN is 1 and a fill slot is free, the next leaf
starts a new fill at the sampled size. As an example, the sequence RUN = 0,
CONFIG = 2, RUN = 1 written in the middle of a 16-leaf subtree lets that
subtree complete with 16 leaves, and the next subtree has 4.

3.5 STATUS across the crossing
------------------------------

BUSY is 1 while any subtree is in flight or any leaf or root is buffered,
and until the 17th clk edge after SUBTREES last stepped. BUSY = 0 therefore
means that SUBTREES is final. A read shows BUSY as the core held it at some
clk edge within the 4 ring_clk cycles before the read executes. A subtree
that is only partly loaded is in flight. A fill left open at a subtree
boundary whose roots have all left holds no subtree in flight, so BUSY can
read 0.

SUBTREES counts the roots that have left on ``dout`` (handshakes), modulo
2^16. It crosses into the ring domain Gray-coded, so each value read is one
the core held. A read returns a count no greater than the roots taken so far
and no smaller than the roots taken 4 ring_clk cycles before the read
executes. SUBTREES is cleared only by the ring reset, and a core reset does
not change it.

3.6 Job start
-------------

A CONTROL write raises RUN when bit 0 is 1 while RUN is 0. The raise clears
RANGE_ERROR and PAD_ERROR as they stand in the ring cycle in which it
executes, so the ring controller needs no STATUS write before it starts an
idle instance. An error detected in that same cycle still sets its bit, as
it does against a write of 1 to STATUS. CONFIG_ERROR is not cleared, so that
a CONFIG write rejected just before the raise stays visible. A CONTROL write
of 1 while RUN is 1, and every write of 0, clear nothing.

Since an error reaches STATUS some ring cycles after its word (section 2.3),
a raise can meet the error of a word transferred shortly before it. The
table below gives the outcome by the number of ring_clk edges after the
transfer, up to and including the edge at which the node registers the
raise, or a write of 1 to the error bit, which has the same outcome.

=============  ==========================================
Edges          Error of that word after the raise
=============  ==========================================
2 or fewer     kept
3 to 7         kept or cleared, the order is free
8 or more      cleared
=============  ==========================================

RUN is 0 after a ring reset, so the first CONTROL write of 1 after it is a
raise. A core reset alone keeps RUN, so an instance restarted after it
sees no raise, nor does one that keeps RUN at 1 from one job to the next.
Such an instance needs a write of 1 to STATUS bits [18:17] before its next
job.

4 Resets
========

Both resets are active low and asynchronous at the pins, and each is
synchronized to its domain on assertion and deassertion. ``ring_rst_n`` is
also synchronized into ``clk`` on a separate path. The clocks must run
during a reset. The timing of this section is for ``test_mode`` = 0, and
section 6 gives a reset with ``test_mode`` = 1. The cases are listed below.

.. list-table::
   :header-rows: 1
   :widths: 12 18 38 32

   * - Reset
     - Minimum low time
     - Effect
     - First access after it
   * - ``rst_n`` alone
     - 16 clk cycles
     - All subtrees in flight are discarded (leaves, hashes, queued roots).
       ``din_ready`` and ``dout_valid`` go low. RUN, CONFIG, the errors and
       SUBTREES are kept.
     - ``din_ready`` rises within 8 clk cycles after ``rst_n`` rises if RUN
       is 1, or once RUN is written 1. The first leaf starts a new fill at
       the sampled size.
   * - ``ring_rst_n`` alone
     - 4 ring_clk cycles and 16 clk cycles
     - RUN is cleared, CONFIG set to 8, the errors and SUBTREES cleared.
       Words arriving in reset are lost. Subtrees in flight complete. The
       error of a word transferred while ``ring_rst_n`` is low is lost. From
       the 1st clk edge after the rise it is recorded. A word transferred at
       one of the last 3 clk edges before the rise can still have its error
       recorded if it waits behind hash reads (section 2.4).
     - The first ring word is accepted at the 3rd ``ring_clk`` edge after
       ``ring_rst_n`` rises.
   * - both
     - both minimums
     - both effects
     - The ring is as above. ``din_ready`` stays low until RUN is written 1.

A core reset clears ``din_ready`` and ``dout_valid`` at the 3rd clk edge
after ``rst_n`` falls at the latest, and resets the logic behind them one
edge later. A transfer at any edge up to the one that clears the port
completes fully. A leaf taken then is discarded with its subtree, and a root
taken then counts in SUBTREES. The ring keeps working through a core
reset.

A ring reset clears RUN, so the core accepts the rest of the current
subtree, completes the subtrees in flight, delivers their roots and then
holds ``din_ready`` low at the next subtree boundary. The node is in reset
from the 2nd ``ring_clk`` edge after ``ring_rst_n`` falls until the 3rd edge
after it rises. A word reaching the node in that time is neither executed
nor forwarded, and ``ring_out_valid`` stays low for it.

Edge counts in this section are nominal. A reset pin that changes inside the
setup window of a synchronizer flip-flop can move a count one edge later.

5 Requests that Meet
====================

The table below gives the outcome wherever two requests meet on one register
or resource, or states that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Case
     - Outcome
   * - CONFIG written while RUN is 1, bits [3:0] equal to LOG2_LEAVES
     - Accepted. CONFIG is unchanged and CONFIG_ERROR keeps its value.
   * - CONFIG written while RUN is 1, any other value
     - Rejected. CONFIG is unchanged and CONFIG_ERROR is set.
   * - RUN written 0 within a subtree
     - The rest of the subtree is still accepted and hashed. The fill closes
       at the next subtree boundary, and ``din_ready`` is low there.
   * - RUN written 0, CONFIG written, RUN written 1, all within one subtree
     - The fall is remembered. The current subtree keeps its size, the fill
       closes at the next boundary and the new size applies from the next
       fill.
   * - RUN written 0 while the fill is at a subtree boundary
     - Order is free for up to 4 clk cycles after the write executes. A leaf
       accepted in that time starts a subtree of the old size, which
       completes before the fill closes.
   * - Element at or above p, and pad bits set, in one word
     - Both errors are set, the element is reduced and the pad is ignored.
   * - ``dout_ready`` low
     - ``dout_valid`` and ``dout_data`` hold. Hashing goes on and finished
       roots wait in the block. ``din_ready`` falls once both fills are in
       flight and the loading one has taken its last leaf.
   * - ``din_valid`` low in the middle of a subtree
     - Hashes whose leaves are in go on. Nothing else waits.
   * - A subtree complete while its leaf bank is only partly filled
     - Its root comes without more input.
   * - Leaf write and hash read on the same leaf bank in one cycle
     - The read wins. The write waits in the input buffer while the reads
       last, at most 3 cycles, which may drop ``din_ready`` for as many
       cycles. No leaf is lost.
   * - Error event in the same ring cycle as a write of 1 to clear it
     - The event wins and the bit stays set. The returned word shows it set.
   * - Error event in the same ring cycle as a raise of RUN
     - The event wins and the bit stays set. For the error of a word
       transferred 3 to 7 ring_clk edges before the raise, the order is
       free (section 3.6).
   * - Write of 1 to STATUS bits [18:17] and a raise of RUN, in either order
     - Both bits are clear after the second write. The outcome does not
       depend on the order.
   * - CONFIG write rejected, then a raise of RUN
     - CONFIG_ERROR stays set, RANGE_ERROR and PAD_ERROR are cleared. The
       same holds when the two words execute in consecutive ring cycles.
   * - Word with an error transferred from the last clk edge before
       ``rst_n`` falls through the 3rd edge after it
     - Order is free. The error may or may not be recorded.
   * - STATUS read while a root leaves on ``dout``
     - Order is free. SUBTREES reads the old or the new count, within the
       rule of section 3.5.
   * - Root leaving on ``dout`` while a ring reset clears SUBTREES
     - Roots that leave while ``ring_rst_n`` is low are not counted. Order
       is free for a root within 3 clk cycles after ``ring_rst_n`` rises,
       which may or may not be counted.
   * - Ring word reaching a node in ring reset
     - Lost. No ``ring_out_valid`` is given for it.
   * - Ring word at the 1st ``ring_clk`` edge after ``ring_rst_n`` falls
     - Executed and forwarded. Its register effect is then cleared by the
       reset. A raise there makes RUN 1 for one ring_clk cycle, which the
       core sees. Leaves may then be taken and start a fill at the size that
       CONFIG held before the reset, and that fill closes as after a write of
       0 to RUN.
   * - Write to STATUS bits other than [18:16], or to INFO
     - Ignored. The word returns the register value.

6 Test Pins
===========

In functional use ``test_mode`` and ``scan_en`` are 0. With ``test_mode`` =
1 the reset synchronizers are bypassed, so ``rst_n`` and ``ring_rst_n`` act
on the logic directly and ``din_ready`` is low from the first clk edge of a
core reset. ``scan_en`` drives the test enable of all clock gates. The block has 16 scan chains, 15 in the clk
domain and one in the ring_clk domain, shifted at 100 MHz.

7 Integration Notes
===================

The accelerator places 24 instances on one ring. The ring controller reaches
the n-th instance after itself (n = 0 for the first) by sending a word with
hops = n. The 5-bit field reaches up to 32 instances. Each instance adds
two ``ring_clk`` cycles, so a word returns to the controller after 48 cycles
plus the controller's own registers, with done set and the register value in
data. A word that comes back with done clear has addressed no instance. A
word that reached an instance in ring reset never comes back, so the
controller must time out after the ring latency. The controller may send one
word every ``ring_clk`` cycle. Because both ring ports are registered next
to their pins, the link between neighbouring instances has nearly the whole
4 ns period.

The pins sit on two sides. The west edge carries ``clk``, ``rst_n``,
``ring_clk``, ``ring_rst_n``, the digest input, the ring, ``test_mode``,
``scan_en`` and ``scan_in``. The east edge carries the digest output and
``scan_out``.

The block routes signals on M1 to M7 and power on M8 and M9, with its power
pins on the M9 straps. The M8 straps run to the west and east edges, and
their ends there are pin shapes of VDD and VSS as well. One M7 track in three is left free over the whole
outline for the accelerator's buses that cross the hash row. The reserved
pattern repeats every 192 nm and is symmetric about the block's centre, so
a mirrored instance keeps it on the top level's grid.

Each instance has its own ``rst_n`` and ``ring_rst_n``, and either may be
applied while its neighbours run. Words passing through an instance in ring
reset are lost as well, whatever their target. The hand-off views are the
GDS, the LEF, SS and FF Liberty models, the netlist and the Vt report.

The ring controller reads the STATUS of a job at least 8 ring_clk cycles
after the last leaf of that job was transferred, so that every error of the
job is in it, and only then raises RUN for the next job. A raise in the
middle of a subtree (section 3.4) also clears the errors of the leaves of
that subtree that are already in, so the controller reads STATUS between
the write of 0 and the raise, and the error of a leaf transferred within
the 8 ring_clk cycles before the raise may then be lost. It tells the parts
apart by INFO.VERSION, which it reads once after a ring reset. A part with
VERSION 0x0102 clears RANGE_ERROR and PAD_ERROR on a raise. Parts with
0x0100 or 0x0101 do not, so before each job the controller writes 1 to
STATUS bits [18:17] of every such instance, as it does for an instance that
sees no raise (section 3.6).

8 Revisions
===========

The revisions of the block are listed below with the ``clk`` period of their
grade. Release 1.1 was made as an ECO on the layout of release 1.0, so its
ports, pins, outline, clocks and throughput are those of 1.0. Release 1.2 has
the function of 1.1 at a faster core clock and keeps its VERSION. Release 1.3
was made as a metal-only ECO on spare cells of the 1.25 GHz grade, laid out
again with them. Release 1.4 has the function of 1.3 with clock gates added
for power, and keeps its VERSION. Release 1.5 is release 1.4 laid out in a
smaller slot. Release 1.6 runs at a faster core clock with a change of the
input port, and release 1.7 has the RTL of 1.6 in the slot and grade of 1.4.
All four keep VERSION 0x0102.

=======  =======  ========  =========  ==========================================
Release  VERSION  ``clk``   Status     Change
=======  =======  ========  =========  ==========================================
1.0      0x0100   0.889 ns  withdrawn  First release.
1.1      0x0101   0.889 ns  withdrawn  A CONFIG write while RUN is 1 whose bits
                                       [3:0] equal LOG2_LEAVES is accepted and no
                                       longer sets CONFIG_ERROR.
1.2      0x0101   0.800 ns  withdrawn  1.25 GHz grade. No change at the ports or
                                       registers.
1.3      0x0102   0.800 ns  withdrawn  A CONTROL write that raises RUN clears
                                       RANGE_ERROR and PAD_ERROR (section 3.6).
1.4      0x0102   0.800 ns  withdrawn  Clock gates for power. No change at the
                                       ports or registers.
1.5      0x0102   0.800 ns  withdrawn  Compact slot. No change at the ports or
                                       registers.
1.6      0x0102   0.750 ns  delivered  1.333 GHz grade in the compact slot.
                                       ``din_ready`` counts only a transferred
                                       word against the input buffer and the
                                       leaves that the loading fill can take
                                       (section 2.4).
1.7      0x0102   0.800 ns  delivered  The slot of 1.0 to 1.4 with the input
                                       port of 1.6. No other change.
=======  =======  ========  =========  ==========================================

Releases 1.0 to 1.5 are withdrawn because of a fault at the input port, and
so is release 1.6 as first delivered at commit 25fc82f. Release 1.7 replaces
releases 1.0 to 1.4, and release 1.6 replaces release 1.5. While exactly one
leaf is left before the loading fill closes (after RUN falls within a
subtree, after a ring reset, or at the 256th leaf while the other fill slot
is in flight), the withdrawn releases' ``din_ready`` toggles every cycle,
because a high ``din_ready`` is counted as a transfer. A sender that offers a
word only in cycles where ``din_ready`` is low is then not served. After a
fall of RUN or a ring reset the fill stays open, and at the 256th leaf the
word waits until the other fill slot frees.
