========================================
Corregidor-MHE Hash Engine Specification
========================================

1 Design
========

Corregidor-MHE (top module ``corregidor_mhe``) builds Merkle subtrees of 2 to
256 leaves with an Anemoi-style two-to-one compression over the prime field
p = 15·2^27 + 1 = 2013265921. Leaves arrive as 128-bit digests on the input
stream at the west edge, and the root of each subtree leaves on the output
stream at the east edge. A register ring on its own clock sets the subtree
size, starts and stops the block and reports its status. The accelerator
carries 24 instances of the block on one ring.

The compression runs on LANES multiplier lanes. Each lane is a Montgomery
multiplier in an 8-cycle loop shared by eight column slots. An element-serial
linear layer adds the round constants, applies the matrix and the mix, and
converts between canonical and Montgomery form. Two context memories hold the
column states as they pass between the linear layer and the lanes, and a
sequencer walks the tree over subtrees and levels. The ports and registers
are specified in the Corregidor-MHE Interface Specification.

The block contains the following units, in data-flow order.

================================  ========================================================
Unit                              Function
================================  ========================================================
``mhe_din``                       input register, skid buffer, canonical check
``mhe_leaf_buffer``               ``u_leaf0`` and ``u_leaf1``, one per fill slot
``mhe_level_buffer``              ``u_level0`` (odd levels) and ``u_level1`` (even levels)
``mhe_linear``                    constants, matrix, mix, form conversion, Jive sum
``mhe_ctx``                       ``u_ctx_input`` and ``u_ctx_result``
``mhe_lane`` (LANES instances)    slot registers, operand select, multiplier, writeback
``mhe_sequencer``                 fills, hash slots, tree walk, lane frame
``mhe_dout``                      root queue and output register
``mhe_ring_node``                 ring registers and the crossings into clk
``mhe_sync``, ``mhe_reset_sync``  synchronizer and reset synchronizer wrappers
``mhe_clock_gate``                clock gate wrapper (``ICGx1_ASAP7_75t_R``)
``mhe_sram_256x128``              256x128 SRAM wrapper
``mhe_regfile_64x64``             64x64 register file wrapper
================================  ========================================================

2 Function
==========

The function is bit-exact, and the Python model in ``model/mhe_model.py``
implements what this section states. Every element at a port or in a
memory is canonical (0 ≤ e < p). A digest holds four elements, element i in
bits [31i+30:31i], and bits [127:124] are zero.

2.1 Permutation
---------------

The permutation P(x, y) acts on two states of four elements each. The matrix
M is MDS over the field, and (M x)_i = Σ_j M[i][j]·x_j.

::

    M = [ 5 7 1 3 ]
        [ 4 6 1 1 ]
        [ 1 3 5 7 ]
        [ 1 1 4 6 ]

rot(y) = (y1, y2, y3, y0) rotates a state left by one element. Each round
r = 0 to 13 performs these steps in order:

1. x_i += C[r][i] and y_i += D[r][i].
2. x ← M x and y ← M rot(y).
3. y_i += x_i, then x_i += y_i (pseudo-Hadamard mix, y first).
4. Each column i runs the open Flystel, x_i −= g·y_i² + g⁻¹, then
   y_i −= x_i^(1/7), then x_i += g·y_i².

Here g = 31, the generator of the multiplicative group, and
g⁻¹ = 64944062. The exponent 1/7 is 1725656503, since
7 · 1725656503 ≡ 1 (mod p − 1). The second Flystel constant is zero, so the
closing quadratic adds g·y_i² alone. After round 13 a final layer applies
steps 2 and 3 once more.

2.2 Compression and tree
------------------------

A compression takes the left child L as x and the right child R as y. With
(X, Y) = P(L, R), the parent is X_i + Y_i + L_i + R_i mod p (Jive mode with
two inputs). Two all-zero children give the parent
0x06f8e8dc0d695a1dd170dcc9ba38c249.

A subtree has N = 2^k leaves, with k = 1 to 8 from CONFIG, taken in arrival
order. Level-1 node j is H(leaf 2j, leaf 2j+1), level L+1 node j is
H(level-L node 2j, level-L node 2j+1), and the root is the single level-k
node.

2.3 Round constants
-------------------

The 112 round constants are drawn from SHAKE-128 of the ASCII string
``Corregidor-MHE round constants``. The output is read as consecutive 4-byte
little-endian words w. Each v = w & 0x7FFFFFFF is accepted when v < p and
skipped otherwise. Accepted values fill C[0][0..3], D[0][0..3], C[1][0..3],
D[1][0..3] and so on up to D[13][3]. As a check, C[0][0] = 1716020579 and
D[13][3] = 736942277.

``model/gen_constants.py`` writes the constants in Montgomery form
(C·2^32 mod p), together with g⁻¹ in that form, into the generated package
``rtl/mhe_round_constants.sv``. With ``--check`` it fails when the committed
package differs from its output. The package is not edited by hand.

3 Arithmetic
============

3.1 Montgomery form
-------------------

Inside the core an element a is held as aR mod p with R = 2^32.
Mont(a, b) = a·b·2^−32 mod p is formed in four steps:

1. t = a·b, a 62-bit product.
2. m = (t mod 2^32)·0x77FFFFFF mod 2^32.
3. u = (t + m·p) / 2^32, which is below 2p.
4. The result is u − p when u ≥ p, and u otherwise.

The constant 0x77FFFFFF is −p⁻¹ mod 2^32 = 2^31 − 2^27 − 1, and
p = 2^31 − 2^27 + 1, so both products of steps 2 and 3 reduce to shifts and
adds. The constants used in the core follow from p and R as listed below.

====================  ==========================================
Quantity              Value
====================  ==========================================
−p⁻¹ mod 2^32         0x77FFFFFF
R mod p               268435454 = 2^28 − 2
2^−32 mod p           943718400 ≡ 2^30 − 2^27 + 2^22
G = g⁻¹·R mod p       398323580
2^31 mod p            2^27 − 1
====================  ==========================================

3.2 Folding and conversion
--------------------------

Because 2^31 ≡ 2^27 − 1 (mod p), a value v = h·2^31 + l folds to
h·(2^27 − 1) + l. A few folds and one conditional subtraction of p give a
canonical result. The linear layer converts into Montgomery form as
aR ≡ a·2^28 − 2a and back as a ≡ aR·(2^30 − 2^27 + 2^22), both by shifts and
adds followed by folds, so neither conversion needs a multiplier.

3.3 Addition chain for x^(1/7)
------------------------------

The exponent 1725656503 is 0x66DB6DB7. In binary it is 110011 followed by
eight repetitions of 011 and a final 1, so it is built from x² and x³ with
two-bit windows. The accumulator acc holds the powers of x listed below
after each step. The chain has 29 squarings and 10 multiplications after x²
and x³, 41 operations in all.

=======  ======================================  =========================
j        Operations                              Power of x in acc
=======  ======================================  =========================
1        x·x                                     2
2        x²·x, also kept as x3                   3
3–7      four squarings, ·x3                     0x33
8–11     three squarings, ·x3                    0x19B
12–15    three squarings, ·x3                    0xCDB
16–19    three squarings, ·x3                    0x66DB
20–23    three squarings, ·x3                    0x336DB
24–27    three squarings, ·x3                    0x19B6DB
28–31    three squarings, ·x3                    0xCDB6DB
32–35    three squarings, ·x3                    0x66DB6DB
36–39    three squarings, ·x3                    0x336DB6DB
40       squaring                                0x66DB6DB6
41       ·x                                      0x66DB6DB7 = 1725656503
=======  ======================================  =========================

4 Lanes
=======

4.1 Lane program
----------------

Each column slot holds four registers x, y, acc and x3 of 31 bits, all in
Montgomery form. Per round a slot runs the 43 operations j = 0 to 42 listed
below, where u is the result of the operation's Montgomery multiplication.

=======  ============================  ====================================
j        Multiplication                Slot update
=======  ============================  ====================================
0        u = Mont(y, y)                x ← x − 31u − G
1        u = Mont(x, x)                acc ← u
2        u = Mont(acc, x)              acc ← u and x3 ← u
3–40     Mont(acc, acc) or             acc ← u
         Mont(acc, x3), by the chain
41       u = Mont(acc, x)              y ← y − u
42       u = Mont(y, y)                x ← x + 31u
=======  ============================  ====================================

The factor 31 is applied as 32u − u. After j = 42 the column (x, y) is
written to ``u_ctx_result``.

4.2 Loop stages
---------------

The loop from operand select to a result that the same slot can use is
exactly 8 cycles, so a lane interleaves 8 column slots. The interleave
depth, the frame and the context layout all depend on this, so work may move
between stages but the loop stays at 8 cycles. The stages are assigned as
follows in the RTL, one stage earlier for the product and the reduction than
the first assignment, which gave the fold two stages.

=====  ==========================================================================
Stage  Work
=====  ==========================================================================
1      slot select (8:1) and operand select (acc, x, x3), radix-4 Booth digits
2      partial products, compression from 16 rows to 4
3      compression to two rows and 62-bit carry-propagate add, product t
4      m = (t mod 2^32)·0x77FFFFFF mod 2^32 as (t≪31) − (t≪27) − t
5      u = (t + m·p) / 2^32 with m·p = (m≪31) − (m≪27) + m, and beside it the
       base operand of the slot update plus the offset of its step
6      the positive sum w of the slot update, below 64p, or w = u
7      v = l + T[h] with w = h·2^31 + l
8      v − k·p for k = 0, 1 or 2, select, writeback
=====  ==========================================================================

Stage 6 works from the uncorrected u (below 2p), so w is
x + 63p − G − 31u at j = 0, y + 2p − u at j = 41 and x + 31u at j = 42.
T is a 64-entry table of h·2^31 mod p, which covers all w below
64p < 2^37, and v stays below 2^31 + p < 3p. Stage 8 then needs only a
choice among three subtractions. The worst setup slack of each stage on the
signed-off layout is given in run 009.

4.3 Lane frame
--------------

A group is the eight slots of one lane, the 4 columns of 2 hashes, with
slot = 4·hash + column. Each lane owns two groups. While one group runs the
Flystel, the other is in the linear layer, so the lane does not wait for it.
The frame is FRAME = 43·8 = 344 cycles, counted by a free-running counter in
the sequencer, and lane k's boundary is frame count 8k. Every lane alternates
groups each frame, busy or not, so group g runs only in frames of its
parity and an idle lane rejoins at its own offset.

At a boundary b the sequencer pulses ``start`` for one cycle with
``start_group`` and ``start_hashes[1:0]``, the live hash slots of that group.
With no live hash there is no pulse and the lane stays idle for the frame.
The context memories are driven at the cycles below, counted from b for live
slots s only.

===========================================================  =====================
Event                                                        Cycle
===========================================================  =====================
``start`` pulse                                              b
``u_ctx_input`` read of slot s (CTX_RD_FIRST = 1)            b + 1 + s
operation j of slot s issues                                 b + 3 + 8j + s
``u_ctx_result`` write of slot s (CTX_WR_FIRST = FRAME + 3)  b + 347 + s
results readable by the linear layer (RESULT_READY)          b' + 11, b' = b + 344
next inputs of the group written by the linear layer         before b' + 344
===========================================================  =====================

The write burst falls in the lane's next frame, while the other group's
reads and first operations run. A context entry holds one column as
{2'b00, y[30:0], x[30:0]} at address {lane[1:0], group, slot[2:0]}, so four
lanes fill all 64 entries. Read data is valid only in the cycle after
``ren_in`` and is registered by the reader there. ``wmask_in`` is tied to
all ones.

Bursts of different lanes are 8 cycles apart and do not overlap, so
``mhe_ctx`` ORs the per-lane enables, addresses and data, each gated by its
own enable, without arbitration. A group's entries belong to the lane from b
to b + 354 and to the linear layer in [b' + 11, b' + 344), so no address is
read and written in the same cycle.

4.4 Throughput
--------------

A column costs 43 lane cycles per round, so one compression costs
14 × 4 × 43 = 2,408 lane cycles. At LANES = 4 that is 602 cycles per
compression. The goal holds the measured cycles per compression times LANES
to at most 2,460, which leaves 2% for tree drain and arbitration.

The workload run prints ``FIGURE cycles_per_compression N`` and
``FIGURE lanes N``. The first is taken in steady state on at least three
back-to-back 256-leaf subtrees, as the cycles between the first and the last
root divided by the compressions in between, rounded up. The rates for 2 and
32 leaves are measured and recorded without a goal.

4.5 Lane count
--------------

LANES (2 to 4, in ``mhe_pkg``) is chosen after the first synthesis to bring
the synthesized logic-cell count nearest 50,000. Buffers and ties are left
out of that count, and scan flip-flops and clock gates are counted in. The
estimate of about 39,000 cells at three lanes and 8,500 per further lane
pointed to four. The current choice is LANES = 4, and runs/ records the
count that confirmed it. Every lane is built at full size. Four lanes is
also the most that the 64-entry context memories hold.

5 Linear Layer
==============

The sequencer hands ``mhe_linear`` one operation (``lin_op_t`` in
``mhe_pkg``) per hash and window. Operations are processed strictly in order
and each returns exactly one ``done_valid`` with its tag, in order, once its
last write or root send is done. The operations are listed below, where
ctx_base = {lane, group, hash, 2'b00} and column i sits at ctx_base + i.

==============  ==========================================================================
Operation       Work
==============  ==========================================================================
``OP_FIRST``    read both children from the leaf buffer (bank ``src_bank``, addresses
                ``src_addr`` and ``src_addr`` + 1) or the level buffer, convert to
                Montgomery form, add round-0 constants, M x, M rot(y), mix, write
                ``u_ctx_input``
``OP_MIDDLE``   read ``u_ctx_result``, add constants of round ``round`` (1 to 13), M x,
                M rot(y), mix, write ``u_ctx_input``
``OP_LAST``     read ``u_ctx_result``, final M x, M rot(y) and mix, convert out of
                Montgomery form, read the children again, form the Jive sum and write
                the parent to the level buffer at ``dst_bank``, ``dst_addr``
``OP_ROOT``     read the level buffer at ``dst_bank``, ``dst_addr`` and send the root to
                ``mhe_dout``
==============  ==========================================================================

An operation of the first three kinds occupies the unit for at most 20
cycles and ``OP_ROOT`` for at most 4. Each is done within 48 cycles of its
acceptance. A hash slot that finishes its last round and takes a new hash in
the same window needs both ``OP_LAST`` and ``OP_FIRST``, so a lane can need
four operations per frame. Four lanes then need at most 16 × 20 = 320 of the
344 cycles.

The linear layer owns all level-buffer accesses and all leaf-buffer reads.
A leaf-buffer read wins over a leaf write from ``mhe_din`` to the same bank
in the same cycle, and the write waits a cycle in the buffer of
``mhe_din``.

6 Memories and Tree Walk
========================

6.1 Memories
------------

Six macros are used, each behind a wrapper. The project writes its own
simulation models of them with the kit's pins, and the kit's models are not
simulated. The instances are listed below.

========================  ==================  ============  ==================================
Instance                  Macro               Size (µm)     Contents
========================  ==================  ============  ==================================
``u_leaf0``, ``u_leaf1``  fakeram_256x128     16.72 × 84.0  leaves of fill slot 0 and 1
``u_level0``              fakeram_256x128     16.72 × 84.0  odd levels of both fill slots
``u_level1``              fakeram_256x128     16.72 × 84.0  even levels of both fill slots
``u_ctx_input``           fakeregfile_64x64   8.36 × 28.0   round inputs, linear layer to lanes
``u_ctx_result``          fakeregfile_64x64   8.36 × 28.0   Flystel results, lanes to linear layer
========================  ==================  ============  ==================================

6.2 Fills
---------

The unit in flight is a fill, the contents of one leaf bank. A fill holds
256/N subtrees of N leaves, so small subtrees keep the lanes as busy as large
ones. Fill slot f (0 or 1) uses leaf bank f and half f of each level bank,
and at most two fills are in flight. A fill closes when its 256 leaves are
in, or at a subtree boundary when RUN has fallen at any time since the fill
started. The fall is remembered even if RUN has risen again. The size
sampled from CONFIG (section 7.1) applies from the next fill, so each
subtree keeps the size it started with. A fill slot frees when the fill's
last root has left on ``dout_data``.

6.3 Addressing
--------------

A level-L node with index n within the fill, n = subtree·(N ≫ L) + node,
lives in the level bank for the parity of L. Its entries are placed as
follows.

=============================  ===============  ===============
Entry                          Instance         Address
=============================  ===============  ===============
leaf i of fill slot f          ``u_leaf<f>``    i (0 to 255)
level-L node n, L odd          ``u_level0``     {f, n[6:0]}
level-L node n, L even         ``u_level1``     {f, n[6:0]}
=============================  ===============  ===============

Roots are written as level-k nodes like any other. Level L+2 node n
overwrites level L node n. The readiness rules below make this safe.

6.4 Node readiness
------------------

A hash issues (``OP_FIRST``) when it has a free hash slot and its children
are ready:

- Level-1 node n is ready once leaves 2n and 2n+1 are written, while the
  rest of the bank may still be loading. A subtree whose leaves are all in
  therefore gets its root without further input.
- Level L+1 node n is ready once all level-L nodes up to its right child
  2n+1 have finished (``OP_LAST`` done). Level L+2 node n then cannot issue
  before level-L node n has been read for the last time.

6.5 Root order
--------------

Roots leave in subtree arrival order, fill by fill, each exactly once. The
sequencer issues ``OP_ROOT`` for the next subtree in order once its root is
written and only while ``mhe_dout`` has a free place. ``mhe_dout`` holds 3
roots (output register and a two-entry queue), and ``dout_ready`` drives its
load and pop directly, because a registered ready would send a root twice or
lose one.

6.6 Root latency
----------------

The wait for a root that the Interface Specification, section 2.5, bounds
follows from the lane frame. A hash slot holds its hash for 14 runs of its
group, P = 14 × 688 = 9,632 cycles from the window in which its ``OP_FIRST``
is picked to the window in which its ``OP_LAST`` is picked, and it can take
its next ``OP_FIRST`` in that same window. The 16 hash slots therefore
finish one compression per P/16 = 602 cycles while every slot is fed.

The picker takes the oldest fill first, and within a fill the highest ready
level, each level in order. A ready node of a later subtree in the same fill
has every node below its level in the earlier subtrees finished, so it is
not picked while a node of an earlier subtree is ready. It can still take a
free slot while the earlier subtree waits for its own lower level, and the
slot is then busy for up to P. The wait of a subtree with k levels and C
compressions due ahead of its root is bounded by the terms below, counted
from the transfer of its last leaf or from any later edge.

=========================================  ====================
Term                                       clk cycles
=========================================  ====================
compressions due ahead, 16 slots fed       602 each
wait for a slot, per level                 9,632 + 344 + 602
hash and parent readiness, per level       333 + 9,632 + 40
last leaf, ``OP_ROOT`` and output          300
=========================================  ====================

Every slot, whatever it holds, reaches a window in which it can take a new
hash within P and the 344 cycles of the pick's place in the window. The
candidate register trails the readiness of a node by up to 3 cycles, so one
slot per level can go to a node of a later subtree that was already in it,
which costs one more slot period shared by the 16 slots. An ``OP_FIRST`` is
picked at most 333 cycles before its group's boundary, and an ``OP_LAST`` is
done before the lane's next boundary, since no op of a lane is pending at
its boundary. The parent is ready within 40 cycles of that done, as a
level's finished count steps every other cycle behind up to 16 dones. The
last term covers the write of the last leaf, an ``OP_ROOT`` picked behind up
to eight due ops, its read and the output register. The terms per level add
to 20,583 cycles, and the bound takes 21,000, so a root leaves within
602 C + 21,000 k + 300 cycles. Roots leave in order, and an earlier subtree
whose root is still due has its compressions among the C and meets the same
bound with its own levels, so k is the largest level count among these
subtrees. A subtree after it has at least one compression more in C, and
the 602 cycles of that compression cover the sending of its own root.

7 Clocks, Resets and Modes
==========================

7.1 Clocks and crossings
------------------------

``clk`` and ``ring_clk`` are asynchronous. Every single-bit crossing uses
``mhe_sync`` (two flip-flops). RUN crosses into clk as ``core_run``. CONFIG
crosses through synchronizer flip-flops into a copy that follows it only
while ``core_run`` is 0. CONFIG is stable for a ring_clk cycle before RUN
rises and cannot change while RUN is 1, so the core never sees a partly
changed size. From release 1.1 the ring accepts a CONFIG write while RUN is 1
when it equals the held size, which changes no bit of the register. The core samples the copy at the synchronized rise of RUN or at
the end of a core reset with RUN at 1. The error pulses and BUSY cross into
the ring domain through synchronizers, and SUBTREES crosses Gray-coded.

SUBTREES is cleared only by the ring reset, which enters clk through its own
synchronizer, so a core reset does not make the Gray count jump. BUSY falls
17 clk cycles after SUBTREES last stepped, 16 cycles of hold and one of the
BUSY register. It crosses in a two-flop synchronizer like the Gray count, so
a read takes both from the same ring_clk edge. Each crossing path is bounded
to one clk period, so the count reaches its first flops at least 16 clk
cycles before the fall of BUSY reaches its own (14.2, 12.8 and 12.0 ns at
889, 800 and 750 ps). The rule needs only a lead longer than the setup and
hold window of a flop, so BUSY = 0 means SUBTREES is final at every grade.

An error toggle changes at most once in 16 clk cycles, and after the path
bound each value stays at the first flop for at least 15 of them (11.25 ns
at 750 ps). A value is sampled once it is held for one ring_clk cycle (4 ns)
and the setup and hold window, so every change of a toggle is seen.

7.2 Resets
----------

``rst_n`` resets the core and ``ring_rst_n`` the ring. Both are active low
and are synchronized by ``mhe_reset_sync`` (two flip-flops) on assertion and
on deassertion. Only these flip-flops see the raw resets. Every other
flip-flop has a synchronous active-high reset or none, because the ASAP7 scan
flip-flops have no asynchronous reset. Asynchronous assertion would reach
running neighbours inside their setup window, which is why assertion is
synchronized too. The clocks must run during a reset, and each clock-gate
enable is ORed with the reset, so gated registers see edges throughout it.

The core reset is staged. ``port_rst`` from the synchronizer clears the
``din_ready`` and ``dout_valid`` registers, and ``core_rst`` one cycle later,
from distribution registers replicated per unit, resets the logic behind
them. A transfer therefore completes fully before the logic behind a port is
reset, or not at all. The ring reset also enters clk through a separate
synchronizer (``clk_ring_rst``) to clear SUBTREES, the BUSY hold and the
node's clk-side crossing registers.

The minimum low time covers all stages between the pin and the last reset
effect, so each effect is complete while the pin is still low. The ``rst_n``
budget in clk cycles is as follows.

=====================================================  =========
Stage                                                  clk cycles
=====================================================  =========
sampling of the asynchronous edge                      1
two-flop synchronizer                                  2
port register stage (``din_ready``, ``dout_valid``)    1
``core_rst`` through the distribution registers        1
clock-gate latch opening the gated clocks              1
lane loop flushed through its 8 stages                 8
margin                                                 2
minimum low time of ``rst_n``                          16
=====================================================  =========

``rst_n`` has no ring_clk minimum, because the ring domain ignores it.
``ring_rst_n`` must be low for at least 4 ring_clk cycles and at least 16 clk
cycles. The 4 ring_clk cycles cover sampling (1), the synchronizer (2) and
one edge that clears the ring registers (1), since the ring domain has no
clock gate and no loop. The 16 clk cycles give ``clk_ring_rst`` the same
budget as the core reset.

A core reset discards all subtrees in flight, drops ``din_ready`` and
``dout_valid``, and keeps RUN, CONFIG, the errors and SUBTREES. CONFIG is
re-sampled at its end when RUN is 1. A ring reset sets CONFIG to 8, clears
the errors and SUBTREES, and clears RUN, so the core stops at the next
subtree boundary. Both resets together have both effects.

The node is in ring reset from the 2nd ring_clk edge after ``ring_rst_n``
falls until the 3rd ring_clk edge after it rises, and the first ring word is
accepted at that 3rd edge.

7.3 Modes and scan
------------------

Two modes are signed off, with the settings below.

=========  ============  ===============  =============  ===========
Mode       clk period    ring_clk period  ``test_mode``  ``scan_en``
=========  ============  ===============  =============  ===========
func       0.889 ns      4.0 ns           0              0
shift      10 ns         10 ns            1              1
=========  ============  ===============  =============  ===========

The design is fully scanned with 15 chains in the clk domain and one in the
ring_clk domain, on ``scan_in[15:0]`` and ``scan_out[15:0]``, stitched by
location from west to east. ``test_mode`` = 1 bypasses the reset
synchronizers by muxing their outputs to the raw reset. ``scan_en`` drives
the test enable (SE) of all clock gates. The flow's constraints leave
``scan_en`` free, so gated registers are timed and shift hold is repaired,
and only the sign-off modes fix it by case analysis.

Clock gates are ``mhe_clock_gate`` cells with enable = function enable OR
reset. They gate each lane while it is idle, each slot's registers and the
linear layer's accumulators.

7.4 Clock tree
--------------

Each clock has a buffer tree of its own, rooted at its port on the west
edge. ``clk`` drives ``clkbuf_0_clk``, a BUFx12 beside the port, from which
the tree fans out to the clock gates, the flip-flops and the macro leaf
buffers. ``ring_clk`` drives five BUFx12 leaf buffers directly over the 134
flip-flops of the ring node and its synchronizers. The tree builder uses
RVT BUFx12, BUFx8 and BUFx4 only, estimates clock wires on M5, and routes
them on M4 to M7. Only the root net of each tree has the double-spaced
rule. The trees of run 009 are listed below.

==========  =======================================  ===========  ======
Clock       Buffers                                  Clock gates  Levels
==========  =======================================  ===========  ======
clk         745 (BUFx12, BUFx8 and BUFx4)            158          8
ring_clk    5 (BUFx12)                               none         1
==========  =======================================  ===========  ======

Levels count the buffers from the port to the deepest sink. A clock gate is
not counted as a level.

Every clock gate is an ``mhe_clock_gate`` instance, an ICG cell whose
enable is the function enable ORed with reset and whose test enable is
``scan_en``. Repair sizes them from ICGx1 up to ICGx5. Together they gate
8,609 of the 11,689 ``clk`` flip-flops, as listed below.

====================================================  =====  ================================  ================================
Instances                                             Count  Enable                            Registers gated
====================================================  =====  ================================  ================================
``g_lane[*].u_lane.u_lane_gate``                      4      lane start or busy                lane control, multiplier, fold
``g_lane[*].u_lane.g_slot[*].u_{x,y,acc,x3}_gate``    128    write of that slot register       slot register x, y, acc or x3
``u_linear.u_gate_hold``                              1      op accepted                       held op
``u_linear.g_entry[*].u_gate_entry``                  8      issue into that op table entry    op table entry
``u_linear.u_gate_a``                                 1      start of the A phase              A phase op fields
``u_linear.u_gate_{source,left,right,root}``          4      load of that word                 source, left, right, root word
``u_linear.g_slot[*].u_gate_slot``                    7      input result for that slot        slot value
``u_linear.u_gate_row``                               1      row transfer                      row x and y
``u_linear.g_parent[*].u_gate_parent``                4      Jive result of that column        parent element
====================================================  =====  ================================  ================================

The tree builder would put the six macros on a tree of their own, clocked
well before the flip-flops. Their eight clock pins are therefore taken off
the clock net before the tree is built, and each macro then gets a BUFx12
leaf buffer (``clkbuf_memory_*``) beside its pins, fed from the input net of
the nearest register leaf buffer. A register file has both clock pins on
one buffer.

7.5 Clock tree figures
----------------------

The figures below come from ``make clock-report`` on the layout of run
009, with the flow's extraction and each mode's constraints, one corner and
mode a session. Arrivals are rising edges midway between early and late.
The shift mode gives the same figures as the functional one, because its
settings reach the tree only at the test enables of the clock gates.
Insertion delay is given as least, mean and latest arrival in ps.

==========  ======  =======================  =======================  =======================
Clock       Corner  Flip-flops               Clock gates              Macro clock pins
==========  ======  =======================  =======================  =======================
clk         SS      327.7 / 337.8 / 359.8    162.1 / 255.9 / 265.8    352.3 / 366.2 / 379.9
clk         FF      175.2 / 182.7 / 194.8    90.9 / 140.3 / 146.8     191.4 / 196.8 / 204.8
ring_clk    SS      66.6 / 67.4 / 68.3       none                     none
ring_clk    FF      33.4 / 34.6 / 35.7       none                     none
==========  ======  =======================  =======================  =======================

Skew and slew are given below in ps. Global skew is taken over the
flip-flops and macro clock pins. The port registers (537 on ``clk``, 85 on
``ring_clk``) capture an input or launch an output of a port, and their
offset is the largest distance of one from the mean flip-flop arrival,
which is the reference of the port budgets. Sink slew is the worst at a
flip-flop or macro clock pin, tree slew the worst at any pin of the tree.

==========  ======  ===========  ===========  ===========  ==========  ==========
Clock       Corner  Global skew  Port spread  Port offset  Sink slew   Tree slew
==========  ======  ===========  ===========  ===========  ==========  ==========
clk         SS      52.3         14.9         10.6         60.0        78.1
clk         FF      29.7         7.3          6.8          31.1        39.8
ring_clk    SS      1.7          1.4          0.8          31.8        44.9
ring_clk    FF      2.3          2.1          1.1          17.2        24.0
==========  ======  ===========  ===========  ===========  ==========  ==========

The macro clock pins arrive after the mean flip-flop, by 14 to 42 ps at SS
and 9 to 22 ps at FF, the context memories latest. Their read paths have
over 230 ps of setup slack at SS, and the late clock adds to the hold
margin of their writes. The worst sink slew at SS is at the register file
clock pins, behind the leaf buffer of ``u_ctx_result``. The constraints set
no limit on clock slew, and the sign-off holds the register clock pins to
60 ps at TT.

7.6 Job start
-------------

From release 1.3 a CONTROL write that raises RUN (bit 0 is 1 while RUN is 0,
``run_raise`` in ``mhe_ring_node``) clears RANGE_ERROR and PAD_ERROR. It
masks the hold term of both flags in the ring cycle in which it executes,
and the detected error edge is ORed in after the mask, so an edge in the
same cycle still sets its bit. CONFIG_ERROR has no such term. The
behaviour at the ring is specified in the Interface Specification,
section 3.6, which needs the latency of an element error from the transfer
of its word to STATUS. It is counted from the clk edge E0 that transfers
the word, as listed below at 800 and 750 ps.

===============================================  ==========  ============  ==============
Stage                                            clk cycles  ns at 800 ps  ns at 750 ps
===============================================  ==========  ============  ==============
input register to the error register of mhe_din  1 + w       0.8 + 0.8w    0.75 + 0.75w
toggle holdoff, then the toggle register         1 to 16     0.8 to 12.8   0.75 to 12.0
toggle after E0, at most                         17 + w      13.6 + 0.8w   12.75 + 0.75w
===============================================  ==========  ============  ==============

Here w is the number of cycles for which the word waits in the input
register. It is 0 unless the skid buffer is full because leaf writes wait
behind hash reads of the same leaf bank. Those reads come in runs of at
most three cycles in the RTL (the two rereads of the Jive sum and a child
read), so w is at most 3. The holdoff is longest when the toggle changed one
cycle before the error arrives.

With w = 0 the toggle changes within 13.6 ns of E0, and at most four
ring_clk edges fall into that time. The first synchronizer flop therefore
takes the new value at the 5th edge after E0 at the latest, because only an
edge that follows the toggle within the flop's aperture can miss it. The
second flop presents the value one edge later, and the edge detector sets
the flag at the next edge. A read or a raise that the node registers at the
6th edge thus sees the error, the flag is set from the 7th edge, and a
raise registered there or later clears it. A wait in the input register
moves these edges later once 13.6 + 0.8w ns reaches 16 ns. The interface
gives the bound as 8 edges, which holds for toggles up to 20 ns after E0,
so up to w = 7. At the other end the toggle changes 1.6 ns after E0 at the
earliest, and the second flop cannot present it before the 2nd edge, so a
raise registered at the 2nd edge or earlier keeps the error. At 889 ps the
toggle changes within 15.1 ns of E0 and the same bounds hold for w up to 5.
At 750 ps it changes within 12.75 + 0.75w ns of E0, 1.5 ns at the earliest.
That stays under 16 ns for w up to 4, so the same bounds hold for every wait
that the RTL allows.

8 Floorplan
===========

8.1 Outline
-----------

The outline is a rectangle 1.6 times as wide as it is tall at 48% starting
utilization, where utilization is the area of standard cells and macros over
the core area. From the synthesized cell area A_cells and the macro area
A_macros = 4 × 16.72 × 84.0 + 2 × 8.36 × 28.0 = 6,086 µm²:

::

    A_core = (A_cells + A_macros) / 0.48
    W      = sqrt(1.6 · A_core)
    H      = sqrt(A_core / 1.6)

W is then rounded to the M7 rule of section 8.4 and H to a whole number of
0.270 µm rows, with a core margin of 1.08 µm. The synthesized area and the
resulting outline are recorded in runs/.

This derivation set the outline once, for the frozen RTL: 14,607.5 µm² of
cells (each flip-flop counted as its scan twin) and macros gave a core of
30,432 µm² at 48%, hence a die of 223.328 x 139.590 µm (31,174 µm², aspect
1.600) with 509 rows. These are now fixed figures of the floorplan (die
0 0 223.328 139.590, core 1.080 1.080 222.210 138.510), within the
specification's limits of at most 31,175 µm² and an aspect of 1.59 to 1.61.
A later fix or an ECO cannot move them: the floorplan step reports the
utilization that the netlist gives in the fixed core (48.07% at the freeze)
and what the derivation would give, and the floorplan check holds the
database's die and core rows to the fixed figures to the nanometre and the
utilization to 48 ± 1%.

8.2 Placement
-------------

The four 256x128 SRAMs stand flush with the north edge in the western part
of the block, as two pairs whose pins face a 24 µm channel. The leaf pair is
at the west with ``u_leaf0`` mirrored, and the level pair follows with
``u_level0`` mirrored. The backs of ``u_leaf1`` and ``u_level0`` abut across
a blocked 2 µm gap, so the row is 4 × 16.72 + 2 × 24 + 2 = 116.9 µm wide and
84 µm tall. The band below it, H − 84 µm tall, holds ``mhe_din`` and the ring
node at the west edge, then ``mhe_linear`` and ``mhe_sequencer`` under the
channels.

The two context memories are stacked east of the SRAM row at about
x = 120 µm, with their pins facing east. The lanes fill the rest of the
width to the east edge, where the placer arranges them. Held to four
horizontal bands, by fences or by registers placed at the west end of each
band, they crowded the global route more than in the placer's own
arrangement (run 008). ``mhe_dout`` is fed from the level memories through
two pipeline stages, and its 129 output registers are placed beside their
pins at the middle of the east edge before global placement.

Every cell is padded by one site on each side during global placement, at a
target density of 0.50. The lanes' multiplier trees and slot multiplexers
would otherwise pack to the density that the rest of the block can take, and
their wires overflow M4 and M6.

8.3 Pins
--------

The west edge carries the clocks, the resets, the digest input, the ring,
``test_mode``, ``scan_en`` and ``scan_in``, 236 pins in all, below
``u_leaf0``. The east edge carries the digest output and ``scan_out``, 146
pins. At a pitch of four M4 tracks (192 nm) the west pins take 45.3 µm, so
the outline must satisfy H ≥ 84 + 45.3 = 129.3 µm. The clock enters at the
west edge. The east pins are spread evenly over 50 µm about the middle of
the edge, on M4, with ``dout_valid`` and ``dout_ready`` at the south end,
then ``dout_data[0]`` to ``dout_data[127]`` and ``scan_out``.

The pins were placed at a finer pitch than this rule assumes, 96 nm
between M4 pins and 128 nm between M6 pins, with the two layers
alternating along the same stretch of the edge, so the west pins take
20.95 µm. Section 13.4 restates the rule for the compact slot.

8.4 Layers and power grid
-------------------------

Signals use M1 to M7. The power grid uses M8 and M9 straps over the M1 and
M2 rails with stacked vias, and the block power pins are the M9 straps.
The M8 straps run to the west and east edges, so their ends there are pin
shapes too.

One M7 track in three is reserved over the whole outline for the
accelerator's buses. No shape of the block lies on a reserved track, via
landings included, so the via stacks under the straps land between reserved
tracks and the LEF abstract leaves those tracks free. M7 runs vertically at
a 64 nm pitch from a 16 nm offset, so the reserved tracks repeat every
192 nm. The pattern is kept symmetric about the block's centre, so that a
mirrored instance stays on the top level's grid. With the first reserved
track at x0, this requires W = 2·x0 + k·192 nm for a whole number k.

The SRAMs' clock pins are joined to the register tree after it is built.

9 Timing and Power Budgets
==========================

9.1 Corners
-----------

Setup is signed off at SS (0.63 V, 100 C) and hold at SS and FF, with 27 ps
setup and 8 ps hold uncertainty and 5% OCV derates. The macros have typical
views only, so their instances carry a 10% derate, and timing figures on
paths through a macro are estimates.

9.2 Loop stage budget
---------------------

Each of the eight loop stages has one 889 ps period. The uncertainty takes
27 ps, and the kit's RVT flip-flop at SS takes about 110 ps from clock to
output and 25 ps of setup at typical slew and load. That leaves about
727 ps, or about 690 ps of logic after the 5% derate, which is 12 to 15
gate levels with a 32-bit add taking 4 to 5.

9.3 Port budgets
----------------

The external delays are fixed by the neighbours of the block. What remains
of the period after the external delay and the 27 ps uncertainty is the
block's share, as listed below. The external delays count from the clock
at the block's port registers, that is from the mean arrival of the clock
tree there, so the insertion delay is not part of either share. The
neighbours are expected to balance their own clock to the same arrival, and
the hand-off SDC gives that arrival for each corner.

======================================  ==========  ==========  ==============
Ports                                   Period      External    Block share
======================================  ==========  ==========  ==============
``din_valid``, ``din_data`` (in)        889 ps      445 ps      417 ps
``din_ready`` (out)                     889 ps      445 ps      417 ps
``dout_valid``, ``dout_data`` (out)     889 ps      355 ps      507 ps
``dout_ready`` (in)                     889 ps      355 ps      507 ps
ring inputs and outputs                 4.0 ns      1.8 ns      2.173 ns
scan ports (shift)                      10 ns       4.0 ns      5.973 ns
======================================  ==========  ==========  ==============

All ports but ``dout_ready`` meet a register next to the pin.
``dout_ready`` drives the load enable of the 129-bit output register and
the queue pop, so its 507 ps must cover that fanout.

9.4 IR drop
-----------

Static IR drop is at most 3% of the supply per rail, for VDD and VSS
separately, measured from the M9 power pins. The analysis assumes 2.0 mW for
each 256x128 macro and 1.0 mW for each 64x64 macro, 10 mW for the six, with
the cells' power taken from the workload run's activity. The macro figures
are assumed, so the IR drop result is an estimate.

9.5 Threshold voltage mix and leakage
-------------------------------------

Timing is closed first with whatever threshold voltage it needs, with RVT
flip-flops and clock buffers. The netlist is then moved to at most 35% SLVT
and at least 30% RVT cells, counted without taps, fill and decap. The
signed-off database is the recovered one and must show no setup or hold
violation. Leakage is recorded at TT, 25 C, by Vt class, for the closed and
the recovered database. The macros' share of it comes from typical-only
models and is an estimate.

10 Speed Grade at 1.25 GHz
==========================

10.1 Grade
----------

The 1.25 GHz grade is release 1.1's function (INFO.VERSION 0x0101, the
same RTL and testbench) synthesized and laid out again with ``clk`` at
800 ps at SS, 0.63 V, 100 C. It takes the slot of the 1.125 GHz grade, so
either grade drops into each of the accelerator's 24 positions. Only the
core clock and the macros' assumed power change, as listed below.
Everything else is held, including the port delays, which are the
fabric's wire delays across the die and do not shrink with the clock.

==============================  ======================  ======================
Item                            1.125 GHz grade         1.25 GHz grade
==============================  ======================  ======================
``clk`` period at SS            889 ps                  800 ps
Crossing and reset bounds       889 ps                  800 ps
Macro power (256x128, 64x64)    2.0 mW, 1.0 mW          2.22 mW, 1.11 mW
``ring_clk``, scan shift        4 ns, 10 ns             4 ns, 10 ns
Port delays                     section 9.3             section 9.3
Outline, pins, grid, macros     section 8               section 8
Mean ``clk`` arrival            run 009                 run 009 ± 10 ps
Vt mix after recovery           section 9.5             section 9.5
==============================  ======================  ======================

The constraints take the period from ``CLK_PERIOD_PS`` (889 ps where it is
not set), and the grade's flow (``make RELEASE=1.2``, settings in
``flow/config_1250.mk``) and sign-off configuration set it to 800 ps.

10.2 Budget by path group
-------------------------

At 800 ps each register-to-register path loses 89 ps. Flip-flops and wires
do not speed up with the cells' threshold voltage, so the budget is drawn
on the logic delay of each group's worst path in run 009, taken from the
path-group report of that layout (sign-off extraction, func, SS). In the
kit's SS libraries an LVT cell is about 20% faster than its RVT twin, and
an SLVT cell about 35%. The need is 89 ps less the group's margin at
889 ps, and its share is the need over the path's logic delay. The LVT
and SLVT columns give what the path's cells could gain if every RVT cell
became LVT, and if every cell became SLVT. Figures are in ps.

==========================  =========  ========  ===========  =======  =======  ====================
Group                       Margin     Need at   Logic delay  LVT      SLVT     Source
                            at 889 ps  800 ps    (share)      gain     gain
==========================  =========  ========  ===========  =======  =======  ====================
lane 1 operand select       35.6       53.4      655 (8.1%)   125      225      LVT, sizing
lane 2 partial products     16.6       72.4      695 (10.4%)  122      229      LVT, sizing
lane 3 product              13.2       75.8      647 (11.7%)  62       142      SLVT on the cone
lane 4 reduction factor     17.3       71.7      680 (10.6%)  58       156      SLVT on the cone
lane 5 reduced u, base      15.0       74.0      691 (10.7%)  56       131      SLVT on the cone
lane 6 step sum             12.9       76.1      694 (11.0%)  59       134      SLVT on the cone
lane 7 fold sum             14.0       75.0      679 (11.0%)  32       120      SLVT on the cone
lane 8 select, writeback    18.5       70.5      650 (10.8%)  116      205      LVT, sizing
linear layer                9.6        79.4      733 (10.8%)  110      210      LVT, sizing
sequencer, tree walk        22.6       66.4      659 (10.1%)  112      215      LVT, sizing
input unit                  21.5       67.5      655 (10.3%)  117      218      LVT, sizing
clock gate enables          19.0       70.0      543 (12.9%)  58       127      SLVT on the cone
``dout_ready`` load, pop    17.8       71.2      414 (17.2%)  61       107      SLVT, placement
ring node                   51.0       38.0      654 (5.8%)   131      229      LVT
synchronous reset           71.0       18.0      650 (2.8%)   130      228      LVT
==========================  =========  ========  ===========  =======  =======  ====================

Every other group keeps more than 89 ps at 889 ps. Each group needs 10 to
13% of its logic delay, which LVT alone covers where the path is still
mostly RVT. The lane stages 3 to 7 and the clock-gate enables already hold
LVT and SLVT cells in run 009, so they need SLVT on their critical cones.
No group needs useful skew or an RTL change on this estimate. The
estimate covers one path a group, while the groups hold up to 4,216
endpoints, so the flow must also size and restructure the paths behind
the worst one, and the recovery must leave SLVT on the cones that need it.
The grade's layout of run 014 met every group at 800 ps, with 13.1 ps
of margin at worst (linear layer) and 1.4% SLVT after the recovery. Its
worst paths took 36 to 136 ps out of their logic, by synthesis at 800 ps
and sizing where they stayed mostly RVT, and by LVT and SLVT on lane
stages 3, 5 and 7.

10.3 ``dout_ready``
-------------------

``dout_ready`` is not registered (section 9.3) and drives the load
enable of the 129-bit output register and the queue pop, 388 endpoints. It
had +17.8 ps at 889 ps with 355 ps of the period taken by the input
delay, so it starts at about −71 ps at 800 ps, and it is budgeted as a
class of its own. Its worst path in run 009 spends 414 ps in 12 cells
(4 of them SLVT) and 14 ps in wires, so SLVT on its fan-out tree and
enable logic (up to 107 ps) covers the need only if the output queue stays
beside the east pins. The fallback is an RTL change in which
``dout_ready`` drives only the last select in front of each register that
it loads, with both next states formed ahead of it. A registered ready is
no fix, because the output register must change at the edge where the root
is taken.

10.4 Flow timing
----------------

The layout tool's own timer read the 1.0 layout's worst setup slack as
−20.6 ps where the sign-off reads +9.6 ps, because it adds a delay to cell
arcs whose other inputs can switch together (run 013). At 800 ps the flow
would then repair paths that the sign-off passes and spend area and SLVT
on them, so the grade's stages and the project's own sessions in the
layout tool turn that addition off. The Flow column of the path-group
report shows the agreement by group.

10.5 Clock arrival
------------------

The top level balances the commit fabric and the tree reducer to the
block's mean ``clk`` arrival, which the hand-off constraints carry. The
grade must hold it within 10 ps of 1.0's at SS and FF: the sign-off's
mean over the flip-flops of run 009 (339.3 ps at SS, 184.1 ps at FF), and
the mean at the 538 port registers as the project's clock report gives it
on the run 009 layout (341.9 ps and 186.9 ps). A tree that moved 30 to
40 ps would pass the block's own sign-off and fail ``din`` setup or hold
in the slot. ``make clock-arrival RELEASE=1.2`` holds both means.

10.6 Crossings
--------------

The crossings and the reset inputs are bounded to one ``clk`` period,
800 ps, so that the bits of a synchronized word arrive within one period
of each other. The cycle rules hold at 800 ps, and section 7.1 gives the
margins of the BUSY and error crossings at this period.

10.7 Outline, utilization and Vt
--------------------------------

The outline of section 8.1 is held, not its 48% starting utilization. The
grade's synthesis at 800 ps gives 50,117 cells and 13,711 µm² of cell area
(49,543 and 13,622 µm² at 889 ps), which is 48.36% at the floorplan in
the held core. Timing is closed with whatever Vt it needs, and the
recovery of section 9.5 then brings the netlist to at most 35% SLVT and at
least 30% RVT.

11 Spare Cells and Metal-Only Changes
=====================================

11.1 Release 1.3
----------------

Release 1.3 is the 1.25 GHz grade laid out again with spare cells, so that a
change that arrives after the base layers are fixed can be made in metal.
The base, ``corregidor_mhe_1250-spares``, keeps release 1.1's function
(INFO.VERSION 0x0101) and the grade's synthesis at 800 ps as it is. The
job-start change of section 7.6 is made on it as a metal-only ECO,
``corregidor_mhe_1250-jobstart`` (INFO.VERSION 0x0102). ``make RELEASE=1.3``
builds both in ``build/spares1250``, where ``LAYOUT=8_recover`` selects the
base and the default layout ``9_jobstart`` the ECO, and releases 1.0 to 1.2
are unchanged. The base runs release 1.2's flow up to global placement. A
hook after global placement (``flow/spares.tcl``, settings in
``flow/config_1250_spares.mk``) then inserts the spare islands, locked in
place, before detailed placement and the clock tree.

11.2 Island places
------------------

No standard cell may be farther than 25 µm from a complete island. The
islands stand on a grid of 7 columns by 5 rows over the core, counted from
the south-west corner (r0c0), at a pitch of 31.6 µm by 27.5 µm, so no
point of a grid cell is more than 20.9 µm from its centre. One more island
is placed at the centre of the ring node's cells and one at the centre of
the sequencer's, where control changes land. A grid place that falls in a
macro or its 2 µm halo moves to the nearest free side of it. Columns 0 and
1 of rows 2 to 4 thus stand between ``u_leaf0`` and ``u_leaf1``, and
columns 2 and 3 between ``u_level0`` and ``u_level1``, except r4c3, which
is east of ``u_level1``. The base gives the figures below, against the
limits of the spare-cell check.

===============================================  ========  ==========
Figure                                           Base      Limit
===============================================  ========  ==========
Spares in 60,252 placed standard cells           1.72%     1 to 2%
Farthest standard cell from a complete island    23.14 µm  25 µm
Farthest spare from its island's centre          2.27 µm   5 µm
Ring island from the centre of 196 cells         0.98 µm   10 µm
Sequencer island from the centre of 982 cells    1.34 µm   10 µm
===============================================  ========  ==========

11.3 Island contents
--------------------

The gate mix is derived from the two control changes made so far, each
mapped onto the island masters by a synthesis restricted to them. Release
1.1's CONFIG broadcast (10 cells in synthesis) needs 17 gates, and the job
start (13 cells) needs 25. A change of that size must fit in the ring
node's island and its two nearest neighbours, so an island carries at
least a third of the larger need of each type, rounded up. NAND2, NOR2,
OR2, AOI21, OAI21 and OAI22 get a second cell for general use, and one
buffer, XOR2 and XNOR2 (for count and parity changes) complete the set.
The table gives the derivation in gates, all RVT.

=============  ========  ========  =============  ======
Master         1.1 need  1.3 need  Third of the   Island
                                   larger need
=============  ========  ========  =============  ======
INVx1          2         8         3              3
BUFx2          0         0         0              1
NAND2x1        0         0         0              2
NOR2x1         1         0         1              2
AND2x2         4         8         3              3
OR2x2          0         1         1              2
AOI21x1        1         3         1              2
OAI21x1        3         1         1              2
AOI22x1        4         1         2              2
OAI22x1        2         3         1              2
XOR2x1         0         0         0              1
XNOR2x1        0         0         0              1
Total          17        25                       23
=============  ========  ========  =============  ======

Each island also holds two TIELOx1 cells, one TIEHIx1 cell and two
DFFHQNx1 flip-flops, 28 cells in all, and the 37 islands hold 1,036. The
gate inputs are split in halves between the tie-low cells, and the second
also drives the flip-flops' D pins. The tie-high output is left open for a
change that needs a constant 1, as are the gate outputs. Gates, tie cells
and tie nets are dont_touch, so that repair, the timing ECO and the
leakage recovery leave them as placed.

11.4 Spare flip-flops and clock arrival
---------------------------------------

The spare flip-flops are non-scan cells outside the 16 scan chains, since
the scan check refuses a scan cell outside a chain, and one brought into
use is a non-scan register that the change's record names. One that needs
a reset takes a spare gate with the synchronized reset, as the design's
flip-flops have no reset pin. Their clock pins are on the clock port's net
before the tree is built, so each is a sink of an ungated branch of
``ring_clk`` in the ring node's island (2 buffer levels) and of ``clk``
elsewhere (7 levels), and using one makes no new crossing. They are not
dont_touch, because the tree builder stops at a dont_touch sink.

The tree with the spare flip-flops came out 18 ps early at the flip-flops
and 28 ps early at the port registers at SS against 1.0's. A BUFx6f
between the ``clk`` port and the trunk (``CLK_ROOT_BUFFERS``) delays every
``clk`` sink alike. In its place BUFx12 and BUFx8 put the flip-flops 9.6
and 11.0 ps late at SS, and BUFx24 13.5 ps late. The table gives the
base's mean arrival in ps from the project's clock report on the flow's
extraction, against the references of section 10.5 (tolerance 10 ps).

=================  ============  =======  ============  =======
Mean ``clk``       Reference SS  Base SS  Reference FF  Base FF
=================  ============  =======  ============  =======
Flip-flops         339.3         340.4    184.1         188.8
Port registers     341.9         333.2    186.9         188.0
=================  ============  =======  ============  =======

11.5 Metal-only change
----------------------

A change is derived from the synthesis of the patched RTL as in release 1.1
(``scripts/functional_eco.py``), mapped onto the spare masters and placed on
the nearest free spares. The ECO stage (``flow/jobstart.tcl``) lifts
dont_touch on the spares used and on the tie nets that lose inputs, rewires
the base's database and writes a DEF. ``flow/eco_route.tcl`` routes only the
touched nets, in a session of that DEF in which every other net is made
special with its shapes as special wires, because the router moves regular
wires in its way (two neighbouring nets in release 1.1). The DEF carries no
obstructions, so the M7 reservation is applied again before routing.
``scripts/splice_def.py`` splices the new wiring into the base's DEF and
checks every other line byte-identical, and
``scripts/check_reserved_tracks.py`` checks that no M7 signal shape lies on
or beside a reserved track. ``flow/jobstart_final.tcl`` reads the result
into the database and applies the M7 reservation and the dont_touch of the
unused spares again. No cell is added, removed, moved or resized, and the
sign-off holds the base layers, ports, pins, pin order, outline and clock
tree to the base's DEF and the nets routed again to the mapping's count.

The job start changes four ring node registers (``range_error_flag``,
``pad_error_flag``, ``ring_out_data[16]`` and ``ring_out_data[17]``). Its
13 cells take 25 spare gates (AND2 8, INV 8, AOI21 3, OAI22 3, AOI22 1,
OAI21 1, OR2 1), 13 in the ring node's island, 8 in r1c0 and 4 in the
sequencer's, up to about 31 µm from the logic that they join. The 7 freed
cells stay in place, and their 4 old next-state nets keep only their
drivers. The 56 nets routed again are 22 existing nets that gain spare
inputs, 25 new nets (21 between spares and 4 into the changed registers),
5 tie nets that lose spare inputs and the 4 old next-state nets. The
router reports no violation, and the frozen check and the goals pass. In
the flow's timer the ring node keeps 278.2 ps of setup slack, and its hold
slack goes from 16.0 to 16.1 ps.

The sign-off allows 12 bench runs, so ``job_start`` takes the place of the
second ``ring_reset`` run (``+seed=2``). Each of the 8 mutants of the
changed lines is caught by the runs ``job_start``, ``errors``,
``ring_reset`` and ``reset_sweep`` (``make jobstart-mutants``), and the
ring node's unit test has the same cases.

12 Power Recovery of the 1.25 GHz Grade
=======================================

12.1 Release 1.4
----------------

Release 1.4 is a new production base of the 1.25 GHz grade with release
1.3's function (both patches, INFO.VERSION 0x0102), the same limits, slot
and spare plan, and clock gates added for power. Its RTL is release 1.3's
with ``eco/power/`` applied after ``eco/job_start/``, and ``make
RELEASE=1.4`` synthesizes and lays it out in ``build/power1250`` with the
spare base's settings (``flow/config_1250_power.mk``). The sign-off
configuration is ``signoff/corregidor_mhe_1250_power.toml``
(``corregidor_mhe_1250-power``). The targets are measured against release
1.3's job-start database (run 019) and are given in the following table.

=============================  ========================================
Item                           Target
=============================  ========================================
Logic power at the workload    at most 90% of 30.40 mW, so 27.36 mW
Logic power at idle, RUN at 1  at most 50% of 8.245 mW, so 4.122 mW
Logic power at idle, RUN at 0  at most 50% of 7.845 mW, so 3.922 mW
Throughput                     at most 2,420 lane cycles a compression
Function                       release 1.3's at every port and register
=============================  ========================================

Logic power is the sign-off's power less its macro power, since the
macros' figure is an estimate. Glitch power is not counted by the
sign-off's power check, so neither figure holds it. Idle power is the
project's own figure on the same final netlist (``make idle-power``): the
clocks run, and a window of 2,000 ``clk`` cycles starts 1,000 cycles
after the last root has left at ``dout``, with RUN kept at 1 or cleared
over the ring.

12.2 Gating plan
----------------

Run 019 showed that the lanes work in every cycle and that most of the
rest of the logic power went to flip-flops that hold and are clocked
anyway, and to the tree above the gates. Each unit that has nothing to
do in an idle state therefore gets a coarse gate near the root, and the
registers below it that hold in most cycles get fine gates. Every gate is
an ``mhe_clock_gate``, takes ``scan_en`` at its test enable, and ORs its
enable with the reset copy of its unit (``rst_sequencer``,
``rst_linear``, ``rst_dout``, ``rst_din``, ``rst_lane[k]``), so every
register sees the clock while reset lasts. The digest output's gate also
takes ``port_rst``, on which ``dout_valid`` clears a cycle ahead of the
unit's own reset. A gate's enable is the load condition of its registers
or a superset of it, so every register takes release 1.3's value in
every cycle. The coarse gates are listed in the following table, with
the flip-flops clocked directly by each.

================================  =====  ==================================================
Gate                              Flops  Enable
================================  =====  ==================================================
``u_sequencer.u_gate_unit``       99     a leaf held at the port, a change of RUN, a done
                                         or root return, a busy slot or pending op, an
                                         issue state other than pick, a ready candidate
                                         or root, a fill that closes or stops, and three
                                         cycles after the last of these
``u_linear.u_gate_unit``          106    an op offered or held, a valid entry or pipeline
                                         stage, the six cycles behind the last row, a port
                                         or return strobe, and two cycles after these;
                                         nine cycles after a reset
``u_dout.u_gate_unit``            649    a root at the input, in either stage, the queue or
                                         the output register, a ``root_taken`` pulse,
                                         ``port_rst``, and three cycles after a reset
``u_din.u_gate_stage``            261    a word in the input register or the skid
                                         entries, or a pop in the cycle before
``g_lane[k].u_lane.u_lane_gate``  710    release 1.3's (start or busy); the slot gates
                                         hang below it
================================  =====  ==================================================

The fine gates are listed in the following table. Each takes the gated
clock of its unit.

=============================================  =====  =========================================
Gate                                           Flops  Enable
=============================================  =====  =========================================
``u_sequencer.g_fill[f].u_fill.u_gate_state``  241    a fill's own load events
``u_sequencer.u_gate_slot``                    317    a done return, the build state, a slot
                                                      start or a slot whose results are ready
``u_sequencer.u_gate_issue``                   69     issue state other than pick, or a request
``u_linear.u_gate_claims``                     61     an op held or a valid entry
``u_linear.u_gate_wait``                       39     a held ROOT op or a waiting entry
``u_linear.u_gate_command``                    39     a phase busy or a valid command stage
``u_linear.u_gate_element``                    72     the last command stage or the element
                                                      stage valid
``u_linear.u_gate_input``                      139    the element or an input stage valid
``u_linear.u_gate_rows``                       250    a transfer, the row count running or a
                                                      valid rows stage
``u_linear.u_gate_mix``                        93     the last rows stage valid now or in the
                                                      two cycles before
``u_linear.u_gate_jive``                       196    the last rows stage valid now or in the
                                                      six cycles before
``g_lane[k].u_lane.u_offset_gate``             37     a quadratic or subtract step now or at
                                                      the last lane edge, with the lane's own
                                                      enable
``g_lane[k].u_lane.u_control.u_stage_gate``    48     a flag pipe that would shift, with the
                                                      lane's own enable
=============================================  =====  =========================================

The data registers of the linear layer and of the digest output load in
every cycle whatever their stage holds, so their enables are windows over
the valid bits of the stages that feed them, as long as the longest chain
of such registers, and never the stage's own valid. These lengths (three
cycles in the sequencer, two and nine in the linear layer, three in the
digest output) follow the register chains of the RTL and must be derived
again when a chain changes.

The registers in the following table stay on the ungated clock, so that
the core wakes and takes a transfer in any cycle.

==============================================  =====  ===================================
Registers                                       Flops  Reason
==============================================  =====  ===================================
Reset synchronizers, per-unit reset copies      14     they run while every gate is closed
``u_din.in_data``, ``in_valid``, ``din_ready``  130    a transfer may arrive in any cycle
Ring node, ``clk`` side                         64     RUN synchronizer and edge detect,
                                                       size and busy crossings
Ring node, ``ring_clk`` side                    132    clock of its own
Sequencer frame count and lane group            17     the lane frame runs in every cycle
Leaf and level buffer read banks                2      load in every cycle
Spare flip-flops                                74     spare plan of release 1.3
==============================================  =====  ===================================

12.3 Idle states and the gate check
-----------------------------------

An idle state is defined from the design's own status and never from a
gate enable: no reset, no word in the digest input, the sequencer not
busy, no op offered to the linear layer, no lane started or busy and no
root held at the output, for at least 32 ``clk`` cycles, with RUN
synchronized high or low. No gate is open by design in either state, so
every one of the 182 gates is listed as closed in both. The top level
asserts this in the RTL: an enable that is high in an idle state fails
an assertion. The bench may not reach inside the design, so the check
stands in the RTL, and the bench of release 1.4 (``eco/power/tb.patch``)
ends every run with 200 quiet cycles in each state. A gate's enable held
at 1 is therefore caught by any run, and ``make power-mutants`` shows
this for each of the 32 enable lines. The sign-off's own mutant check
reads the RTL without its assertions, and it replaces a mutant that
changes no output.

A register that must change in the first cycle after a wake, a reset or
a transfer is clocked in that cycle: each enable is valid in the cycle
whose closing edge loads its registers, from registers that exist in
that cycle. A word taken at ``din`` enters the input register on the
free clock, and its valid opens the stage gate for the next edge.

12.4 Clock tree
---------------

The coarse gates put a second gate between the root and most flip-flops
of the sequencer and the linear layer, and the first tree, built with
release 1.3's settings, arrived 40 ps later than 1.0's at SS (mean over
the flip-flops 379.2 ps). The root therefore takes no delay buffer, and
the tree builder may use BUFx16f, which brought the mean back to 341 ps.
A BUFx4 that the builder had sized for its own branch then fed the clock
buffer of two macros and drove 97 µm, so that 55 of the digest input
registers arrived 48 ps after the rest and the port registers spread 54
ps at SS. The driver of each net that feeds a macro's clock buffer now
takes BUFx16f (``CLK_MEMORY_FEED_BUFFER``, applied in
``flow/cts_repair.tcl`` after the macros join the tree). The trees of
releases 1.3 and 1.4 compare as the following table gives (project's
clock report, flow extraction).

============================  ========  ========  ========  ========
Figure (ps)                   1.3 SS    1.4 SS    1.3 FF    1.4 FF
============================  ========  ========  ========  ========
Mean arrival, flip-flops      340.4     342.3     188.8     192.8
Mean arrival, port registers  333.2     339.1     188.0     194.0
Port registers, spread        26.0      16.7      10.1      12.7
Global skew                   43.4      49.9      26.8      29.6
Clock gates, earliest         168.0     95.0      99.2      57.4
Buffers and gates             572, 158  847, 182  572, 158  847, 182
============================  ========  ========  ========  ========

The earliest gates are the coarse gates of the linear layer and the
digest output. Registers that exchange data in every cycle keep their
split no higher than in release 1.3: the lane slot gates hang directly
below their lane gate, the linear layer's gates share its coarse gate,
and the digest input register stays on the branch above the stage
behind it. A spare flip-flop stays on the ungated clock, so one used
later beside gated logic times across a split near the root, and its
path takes the common-path credit of that split only.

12.5 Power before and after
---------------------------

The logic power of release 1.3's job-start database and of release 1.4
is compared in the following table, in mW at TT. The workload figures are
the sign-off's (runs 017 and 022), and the idle figures the project's own
(runs 019 and 022). The macros' figures are estimates and stand apart.

=========================  ========  ========
Figure                     1.3       1.4
=========================  ========  ========
Workload, logic            30.400    25.430
  clock network            5.016     4.025
  sequential               13.222    9.248
  combinational            12.162    12.157
  lanes                    19.615    19.310
  clock tree               5.074     4.068
  linear layer             2.203     1.056
  sequencer                1.453     0.244
  digest output            0.958     0.012
  digest input             0.743     0.362
Idle, RUN at 1             8.245     1.939
Idle, RUN at 0             7.845     1.502
Registers clocked at idle  3,288     433
=========================  ========  ========

The lanes keep their power, since they work in every cycle. The saving
lies in the flip-flops that held while clocked and in the clock tree
above them, and at idle in the coarse gates that stop the tree beneath
them. Glitch power is not counted by the sign-off.

13 Compact Slot (Release 1.5)
=============================

13.1 Outline
------------

Release 1.5 is release 1.4's netlist laid out afresh in a smaller slot,
for a hash row drawn for it. The function, RTL, synthesis, clocks, modes,
port budgets and clock tree plan are release 1.4's, and the module keeps
its name and ports. The outline, the floorplan drawn in it, the placement
density, the supply points and one ECO step of the clock tree change.
``make RELEASE=1.5`` lays it out in ``build/compact`` with
``flow/config_compact.mk``. The sign-off configuration
``signoff/corregidor_mhe_compact.toml`` (``corregidor_mhe_compact``)
holds the die at most 26,000 µm² at an aspect of 1.59 to 1.61, and the
logic power at the workload at most release 1.4's 25.43 mW. Release 1.5
replaces release 1.4's views only in a hash row laid out for it, and
cannot replace them in the 1.0 slot.

Starting utilization is defined as the floorplan step measures it: the
synthesized cells, each flip-flop counted at the size of its scan twin,
and the macros, over the core. Release 1.4's netlist gives 14,751.8 µm²,
of which 6,086 µm² are macros. The outline is derived from a target die
area A instead of a utilization:

::

    H = sqrt(A / 1.6), rounded down to 2 × 1.08 + 0.270 k µm
    W = A / H,         rounded down to 0.032 + 0.192 n µm

The height holds whole 0.270 µm rows within the 1.08 µm core margin, and
the width keeps the M7 rule of section 8.4 with the first reserved track
at 0.016 µm. The core holds whole 0.054 µm sites from its west edge, so
its east margin is 1.088 µm. The trials of section 13.2 took
A = 21,000 µm², which gives the figures in the following table.

=====================  =================================================
Item                   Value
=====================  =================================================
Die                    0 0 183.392 114.480 µm (20,995 µm², 1.602:1)
Core                   1.080 1.080 182.304 113.400 µm (20,355.1 µm²)
Rows                   416 rows of 0.270 µm, 3,356 sites each
M7 rule                n = 955
Starting utilization   72.47%
=====================  =================================================

The floorplan step reports the starting utilization, and the floorplan
check (``make check-floorplan RELEASE=1.5``) holds it at 72 ± 1%. The
check also holds the die to the area and aspect limits, the width to the
M7 rule and the core to whole rows and sites. The step still prints what
the derivation of section 8.1 would give at 72% (183.968 x 115.020 µm),
which release 1.5 does not use. The 48% of section 8.1 belongs to the 1.0
slot.

13.2 Trials
-----------

Six outlines, from A = 25,000 µm² down to 20,000 µm² in steps of
1,000 µm², were laid out with release 1.4's settings except the outline
and the placement density (run 028). An outline is taken when its global
route leaves no gcell edge over the real track capacity (every edge keeps
free tracks and the step does not fail), its tightest area is at most
100% of what detailed routing can fill, the flow's setup and hold after
the clock tree are positive, and detailed routing ends clean. The
smallest such outline is taken. The trials are summarized in the
following table, where the edges are those over the adjusted capacity at
the end of the global route step.

=====  ==========  ======  ==================  =========  ===============  ========
Trial  Die (µm²)   Padded  Global route        Tightest   After the tree   Detailed
                   fill                        area       setup, hold      route
=====  ==========  ======  ==================  =========  ===============  ========
T25    24,984      60.95%  982 edges           93%        +19.70, +10.00   clean
T24    23,981      64.82%  3,878 edges         113%       +17.63, +10.00   not run
T23    22,998      69.07%  2,409 edges         94%        +14.31, +10.01   clean
T22    21,985      74.08%  2,193 edges         93%        +17.56, +10.01   clean
T21    20,995      79.74%  3,170 edges         95%        +14.13, +10.00   clean
T20    19,985      86.39%  failed              137%       +18.65, +10.01   not run
=====  ==========  ======  ==================  =========  ===============  ========

T21 is taken. T24's placement crowded the band under the SRAM row, and
the three smaller outlines after it passed, so the count over the
adjusted capacity varies more with the placement than with the outline.
The count is recorded by layer and region for every trial and is not
used to rank them. The aim of no edge over the adjusted capacity is
missed in every trial, as in every release.

No smaller outline is taken. T20 failed global routing at a padded fill
of 86.4%, with 144 edges short of tracks. Outlines below it, down to
about 19,000 µm², would fill more, while the west pins still just fit.
Below a die height of about 109.2 µm, about 19,000 µm² at 1.6:1, the west
pins no longer fit under the SRAM row (section 13.4). Outlines between
T21 and T20 were not tried.

13.3 Floorplan and density
--------------------------

The macros stand as in section 8.2, drawn in the new outline. The SRAM
row stands flush with the north edge (y = 29.376 to 113.376 µm), with
``u_leaf0`` and ``u_level0`` mirrored, 24 µm channels and a blocked 2 µm
gap between the backs of ``u_leaf1`` and ``u_level0``. The context
memories are stacked 120 µm from the core's west edge (x = 121.08 µm),
one halo apart about the core's mid-height, with their pins facing east.
Every macro has a 2 µm halo. The arrangement and the data flow are
unchanged. The core is 25.1 µm shorter, and the
band under the SRAM row, from the core's south edge to the row's halo,
falls from 51.4 µm to 26.3 µm, while the channels keep their size.

The density is budgeted by region. The regions are those of the
congestion count (``scripts/congestion_regions.py``): the band under the
SRAM row, the SRAM channels at the row's height, the context column up to
2 µm east of the context memories, and the lanes' region east of it. The
free area of each, the core less the macros with their halos and the tap
cells, is given in the following table in µm², from the final layouts of
release 1.4 (run 022) and release 1.5 (run 029), as ``make unit-areas``
(``scripts/unit_areas.py``) counts it.

=========================  =========  =========
Region                     1.0 slot   Compact
=========================  =========  =========
band under the SRAM row    6,060      3,140
SRAM channels              3,310      3,310
context column             940        620
lanes, east                12,430     5,680
total                      22,750     12,750
=========================  =========  =========

The placer's own count of the free area is 22,701 and 12,707 µm². The
cell area of each unit in release 1.4's final netlist (run 022) is given
in the following table, from the same count. Cells outside a unit's
hierarchy are attributed to the unit that most of their neighbours on
nets of at most 40 pins belong to.

=========================  ==========  =======
Unit                       Area (µm²)  Share
=========================  ==========  =======
lanes                      5,887       60.9%
linear layer               1,874       19.4%
sequencer                  798         8.3%
output unit                442         4.6%
input unit                 342         3.5%
clock tree                 179         1.8%
ring node                  137         1.4%
memory wrappers, other     11          0.1%
total                      9,669
=========================  ==========  =======

In release 1.4 the region east of the context memories holds 5,300 µm²
of cells in its 12,430 µm² (43%). At that density the compact slot's
5,680 µm² there would hold about 2,400 µm², less than half of the lanes,
and even filled it could not hold them all. The lanes must spread west
into the context column, the level channel and the band, where they meet
the linear layer and the context memories. Placement regions by unit
failed global routing in run 008, so one target density is set about five
points above the padded fill (0.85 against 79.74%). The placer then spreads the
cells evenly over every region instead of packing the lanes in the east.
Every cell keeps one site of padding on each side, which the lanes'
routing needed in run 008.

13.4 Pins
---------

The west edge carries the same 236 pins below ``u_leaf0`` and the east
edge the same 146 pins as in section 8.3. In the 1.0 slot the west pins
stand 96 nm apart on M4 (172 pins) and 128 nm apart on M6 (64 pins), the
two layers alternating along the same stretch, and take 20.95 µm of the
edge. The four M4 tracks and 45.3 µm of section 8.3 overstated this.

The compact slot keeps every signal pin's layer, shape, order and
spacing. Each edge's pins move as one group by a whole number of 192 nm
steps, four M4 and three M6 pitches, so every pin stays on its track. The
west group moves down until its highest pin ends below the halo of
``u_leaf0``. The east pins move out to the new die edge, and down as a
group to stay centred on it. The SRAM row stands one M4 pitch (0.048 µm)
below the core's top edge, so the west pins fit while

::

    H_core ≥ 84 + 0.048 + 2 + 20.95 = 107.0 µm

that is, for a die at least 109.2 µm tall. The pins of the chosen outline
(run 028) are given in the following table, as the lowest and highest
pin edges from the south edge of the die.

==========  ===================  ===================  ====================
Edge        1.0 slot (µm)        Compact slot (µm)    Move
==========  ===================  ===================  ====================
West        31.488 to 52.440     6.336 to 27.288      −25.152 (131 steps)
East        44.784 to 94.776     32.304 to 82.296     −12.480 (65 steps)
==========  ===================  ===================  ====================

The sign-off holds the ports and the pin order along each edge to release
1.4's (its ``[frozen]`` table). The floorplan check holds each pin's layer
and shape, the spacing, the moves in whole steps, the west group below
the halo of ``u_leaf0`` and the east group about the core's middle.

13.5 Grid and supply points
---------------------------

Signals use M1 to M7 and the grid M8 and M9, with the 1.0 slot's strap
pitch, width and offsets from the block's west and south edges, so that
the accelerator's grid lands on the block's M9 straps as in the 1.0 slot.
The straps in the compact outline are listed below.

===  =====  ===========  =================================  ===========
Net  Layer  Count        Position of the centres (µm)       Size (µm)
===  =====  ===========  =================================  ===========
VDD  M9     17           x = 5.080 + 10.752 k, k = 0 to 16  3.2 wide
VSS  M9     17           x = 9.280 + 10.752 k, k = 0 to 16  3.2 wide
VDD  M8     21 per edge  y = 3.08 + 5.4 k, k = 0 to 20      1.6 tall
VSS  M8     20 per edge  y = 5.68 + 5.4 k, k = 0 to 19      1.6 tall
===  =====  ===========  =================================  ===========

The reserved M7 tracks stand at x = 0.016 + 0.192 j µm for j = 0 to 955,
and the last lies 0.016 µm from the east edge, so the pattern stays
symmetric about the block's centre.

The sign-off feeds the grid where the accelerator's horizontal straps
cross the block's M9 straps, every 20 µm from y = 10 µm, VDD and VSS in
turn. VDD is fed at y = 10, 50 and 90 µm on each of its 17 straps and VSS
at y = 30, 70 and 110 µm on each of its 17 straps, 51 points each. The
1.0 slot's row at 130 µm lies outside the die. ``scripts/supply_points.py``
writes the points from the die into
``signoff/corregidor_mhe_compact_supply.toml``, and ``make supply-points``
checks the file against it. The static IR drop stays at most 3% per rail
for the block and the top level together. The same power flows through a
die a third smaller, so the block's own drop is expected to exceed
release 1.4's 1.41% (run 022). The integration notes give the top level
3% less release 1.5's own figure.

13.6 Clock
----------

Release 1.4's tree plan (section 12.4) is kept. On the compact slot's
shorter tree the digest input registers nearest the clock port arrive
earliest, and the port registers spread wider than in release 1.4. The
tree builder's estimate at the clock tree stage does not show which
leaves end early, so the ECO step draws them toward the mean on the
extracted parasitics (``flow/eco_port_leaves.tcl``). Every clock leaf
buffer whose port registers arrive on average more than 5 ps
(``CLK_PORT_LEAF_WINDOW_PS``) before the mean of all port registers gets
a BUFx2 (``CLK_PORT_LEAF_DELAY_BUFFER``) at its input, kept dont_touch.

The new row balances its fabric to the block's mean ``clk`` arrival, so
the tree must be no later than release 1.4's and the port registers no
more spread. The limits are given in the following table, in ps, as the
project's clock report reads them on the final layout, and ``make
clock-arrival RELEASE=1.5`` holds them.

============================  ===============  ===============
Figure                        SS               FF
============================  ===============  ===============
Mean arrival, flip-flops      at most 342.3    at most 192.8
Mean arrival, port registers  at most 339.1    at most 194.0
Port registers, spread        at most 16.7     --
============================  ===============  ===============

13.7 Results
------------

The results of the signed-off layout are given in runs/029.

14 Speed Grade at 1.333 GHz (Release 1.6)
=========================================

14.1 Release
------------

Release 1.6 runs ``clk`` at 750 ps at SS, 0.63 V, 100 C, with hold at SS
and FF, in the hash row laid out for the compact slot. Its function is
release 1.4's (both patches and the clock gates, INFO.VERSION 0x0102) with
the input port change of the Interface Specification, section 8,
synthesized again at 750 ps and laid out in release 1.5's outline, with
release 1.5's pins, pin order, straps, supply points, M7 reservation,
macro placement, tree plan and spare plan. ``make RELEASE=1.6`` builds it
in ``build/compact1333`` with ``flow/config_compact_1333.mk``, and the
sign-off configuration ``signoff/corregidor_mhe_compact_1333.toml``
(``corregidor_mhe_compact_1333``) includes the grade's locked limits.
The ring clock, scan shift, uncertainties, derates, port delays, layers,
cell ceiling and cycle counts are the 1.25 GHz grade's, and the macros'
assumed power is 2.37 and 1.19 mW. The crossings and reset inputs are
bounded to 750 ps, and sections 7.1 and 7.6 give the crossing margins and
the error latency at that period. The LEF abstract equals release
1.5's, so the grade replaces release 1.5's views in the same row.

14.2 Budget by path group
-------------------------

Every group loses 50 ps of setup at SS against 800 ps, and 60 ps with the
flow's 10 ps margin kept. The groups with less than 60 ps at 800 ps in
release 1.4 (run 027, sign-off timing) or release 1.5 (run 029) are
budgeted in the following table, in ps. The need is what the group must
gain at 750 ps over its worse 800 ps figure to keep the flow's margin.

=============================  =====  =====  ====  ==========================================
Group, setup at SS             1.4    1.5    Need  Means
=============================  =====  =====  ====  ==========================================
linear layer                   10.8   14.6   49    LVT on the row and mix adders, SLVT on the
                                                   critical carries, timed as the sign-off
                                                   times it (joint inputs off)
``dout_ready`` load, pop       12.4   12.6   48    SLVT on its fan-out tree and enables, the
                                                   queue beside the east pins; then the late
                                                   select of section 10.3
clock gate enables             11.1   18.3   49    faster enable cones, gates near their
                                                   enable sources; the gates stay RVT
lanes 2 to 8                   12.9   13.9   47    LVT on the lane loop, SLVT on its
                                                   critical cones
sequencer, tree walk           12.7   19.6   47    LVT and sizing
``din``                        30.6   15.1   45    window below
input unit                     17.8   20.7   42    LVT and sizing
lane 1 operand select          25.3   24.1   36    LVT and sizing
scan ports, ``func``           28.6   30.4   31    chain ends beside their scan pins
synchronous reset              67.2   30.7   29    sizing of the reset copies
ring node                      40.7   49.2   19    sizing
=============================  =====  =====  ====  ==========================================

About 23% of the cells (flip-flops, clock cells and spares) stay RVT
whatever the logic takes, and the project bars flip-flops and clock gates
other than RVT. The flip-flops' clock-to-output and setup and the wires
do not speed up, so the logic of a group takes the whole need. The leakage
recovery then brings the netlist to at most 35% SLVT and at least 30% RVT
without a setup or hold violation, and leakage at TT, 25 C is recorded by
class for the closed and the recovered database against release 1.5's
31.7 and 15.5 µW.

Faster cells shorten hold as well. Hold at FF is budgeted for the linear
layer, the memory write paths and ``din``, which had 18.5, 18.3 to 21.5
and 22.5 ps at 800 ps in release 1.5, and their repair is kept off the
setup-critical cones by the flow's 10 ps hold margin on the whole path.

The port groups are budgeted as windows of setup at SS and hold at FF,
given in the following table in ps. ``din`` has about −35 ps of setup at
750 ps with the netlist of release 1.5. SLVT logic gives back about
0.43 ps of hold per ps of setup that it gains, and a later capture clock
about 0.5 ps, so these alone would leave about 3 ps of hold. The digest
input registers stand beside the west pins, and the 129 of them may take
SLVT scan flip-flops (setup about 21 ps against 36 ps, for about 6 ps of
hold) where the flow's own repair leaves the window shut.

=====================  ===============  ============  ===============
Port group             Setup at SS,     Hold at FF,   Window at 750 ps
                       800 ps (1.5)     800 ps (1.5)
=====================  ===============  ============  ===============
``din``                15.1             22.5          setup 0, hold 10
``din_ready``          61.6             102.5         setup 0, hold 10
``dout``               171.5            55.8          setup 0, hold 10
``dout_ready``         12.6             39.5          setup 0, hold 10
``scan_in``            30.4             --            setup 0, hold 10
=====================  ===============  ============  ===============

14.3 Clock in the row
---------------------

The row's fabric and tree reducer are balanced to release 1.5's mean
``clk`` arrival at the port registers, while the sign-off counts the port
budgets from the block's own mean. A shift against release 1.5's is
therefore charged to no check of the sign-off, and the project's clock
arrival check holds the figures of the following table, in ps, as the
project's clock report reads them.

==============================  =======================  =======================
Figure                          SS                       FF
==============================  =======================  =======================
Mean arrival, port registers    337.1 ± 10               192.0 ± 10
Port registers, spread          at most 16.7             at most 16.7
Slack of a port group in        sign-off setup slack     sign-off hold slack
the row                         less the shift, above 0  less the shift, above 0
==============================  =======================  =======================

The shift is the distance of the block's mean from release 1.5's, taken
in the direction that hurts. The groups are ``din``, ``din_ready``,
``dout``, ``dout_ready`` and the scan ports. The mean over the flip-flops
is reported beside release 1.5's (338.6 and 191.4 ps) and not held.

The ends of each scan chain are port registers in ``func``, so each chain
starts on the flip-flop nearest its ``scan_in`` pin and ends on the one
nearest its ``scan_out`` pin (``SCAN_ENDS_AT_PINS``). The port-leaf ECO of
section 13.6 measures each corner apart, because with both corners loaded
the late arrival is the slow corner's and the early one the fast
corner's, and their midpoint delayed leaves that were early at FF alone.
A leaf more than 18 ps early at SS and early at FF takes the BUFx2, which
adds about 24 ps at SS and 12 ps at FF. A leaf more than 6 ps off the mean
on the same side at both corners takes the next size of leaf buffer, down
where it is early and up where it is late, and a port register still that
far off moves to the leaf of its branch within 25 µm that brings it
nearest the mean.

The register files draw their current through six M7 straps each, so
their grid takes an M7 pair every three reserved-track periods
(``PDN_MACRO_PITCH``), and a strip of 4 µm beside ``u_level0``'s pin edge
is held to half density in global placement (``SRAM_PIN_STRIP``), where
the global route found its tightest area (run 031).

14.4 Power, IR drop and area
----------------------------

Logic power at the workload is at most 28.3 mW, release 1.5's 25.27 mW
scaled to 750 ps (26.95 mW) and 5% for the faster and larger cells.
Idle power stays at most 4.12 mW with RUN at 1 and 3.92 mW with RUN at 0
(half of release 1.3's), reported against release 1.5's.

The block's current rises by 7 to 10%, while the row's straps are fixed
and its top level was given 3% less release 1.5's drop. Each rail's
static drop is therefore held to release 1.5's figure, 1.4374% on VDD and
1.3719% on VSS in run 029's report, by strengthening the grid below M8
inside the block where needed, with the M8 and M9 straps and the LEF
unchanged. The sign-off's goal holds the worse rail and ``make ir-rails``
each rail.

The outline is held and the starting utilization reported, not held. At
a placement density of 0.85 the padded cells of release 1.5 fill 79.7% of
the free area, and the next smaller outline failed global routing at
86.4%, so the routing gate of section 13.2 holds: no gcell edge over its
real capacity, the tightest area at most 100%, detailed routing clean,
and the count over the adjusted capacity recorded by layer and region
against release 1.5's 3,151. The die keeps release 1.5's width and height
exactly, and the sign-off holds the ports, pins, pin order and outline to
release 1.5's DEF.

15 Mended Power Base (Release 1.7)
==================================

15.1 Release
------------

Release 1.7 takes the accelerator's slot of releases 1.0 to 1.4 with the
input port of release 1.6 (Interface Specification, sections 2.4 and 8).
Its RTL is release 1.6's, synthesized again at 800 ps, and it is laid out
with release 1.4's settings, floorplan, tree plan and spare plan. ``make
RELEASE=1.7`` builds it in ``build/ready1250`` with
``flow/config_1250_ready.mk``, and the configuration
``signoff/corregidor_mhe_1250_ready.toml`` (``corregidor_mhe_1250-ready``)
includes the 1.25 GHz grade's locked limits, release 1.4's goals on
logic power and throughput, and a frozen slot against release 1.0's DEF.
The 1.25 GHz grade's port delays are absolute, so the release also serves
a row at 889 ps.

15.2 Clock tree
---------------

The top level balances its fabric to the slot's mean ``clk`` arrival, so
the mean over the flip-flops and over the port registers must stay within
10 ps of release 1.0's at SS and FF (section 10.5). With release 1.4's
settings the tree builder filled the sink clusters of this netlist up to
its own limit: 120 leaves of 31 registers and some of up to 52, against
leaves of mostly 14 to 25 registers in release 1.4. The register clock
slew rose from 37.9 to 49.5 ps, and the means came out 10.0 ps (SS) and
15.7 ps (FF) later than 1.0's. The sink clusters are therefore held to 24
registers (``-sink_clustering_size``), the load of release 1.4's fuller
leaves, which gives 747 leaves and 38.1 ps. The trees compare as the
following table gives, in ps (project's clock report, flow extraction).

============================  ========  ========  ========  ========  ========  ========
Mean ``clk`` arrival          1.0 SS    1.4 SS    1.7 SS    1.0 FF    1.4 FF    1.7 FF
============================  ========  ========  ========  ========  ========  ========
Flip-flops                    339.3     342.3     338.7     184.1     192.8     190.5
Port registers                341.9     339.1     336.8     186.9     194.0     192.0
============================  ========  ========  ========  ========  ========  ========
