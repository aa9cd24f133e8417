====================================================
Run 021: Survivors 2, 99 and 103 of the Mutant Check
====================================================

1 Survivors
===========

The mutant check of the run 007 sign-off caught 29 of 30 drawn mutants and
18 of 20 control mutants. Its RTL and bench are those of commit 2423363.
Run 020 left three survivors as not reachable. The changes below are those
that the check applied, as its ``mutants.csv`` gives them.

=====  ===========================  ===================================================================
No.    Place                        Change as applied
=====  ===========================  ===================================================================
2      ``mhe_dout.sv:112``          ``stage1_valid | stage2_valid`` stuck at 0 in ``holding``
99     ``mhe_linear.sv:439``        load of ``root_wait_word[3]`` stuck at 0, so a ROOT issued with
                                    ``root_delay`` = 4 reads a stale level word
103    ``mhe_lane_control.sv:259``  ``stage_valid[8]`` stuck at 1 in ``ctx_wr_en`` of ``g_lane[1]``
=====  ===========================  ===================================================================

Run 020 described mutant 99 as the removal of the ROOT wait on a level
write in flight. The drawn change is narrower. It affects only the word of
the last wait-line entry, while ``root_wait`` and ``root_wait_index`` still
load, so it shows only when a ROOT meets the level port reserved in each of
the next three cycles.

2 Why the Block's Bench Does Not See Them
=========================================

The three changes act inside the block. The bench cannot check the rules
they break, because it must not reach inside ``dut``, and the mutant runs
build it on a flattened netlist that has no unit names. A probe bench,
bound to the internal signals and kept outside the repository, counted
their triggers over the twelve bench runs and four long runs of random
subtree sizes, sink rates and source gaps.

=====  ===================================================  =====================================
No.    Trigger                                              Count
=====  ===================================================  =====================================
2      root in a ``mhe_dout`` pipeline stage while every    0 cycles
       other term of BUSY is low
99     ROOT issued with ``root_delay`` of 2, 3 and 4        689, 0 and 0 of 4,437 ROOTs
103    ``stage_qadd[8]`` without ``stage_valid[8]``         every run (277 in lane 0 of workload)
=====  ===================================================  =====================================

Mutant 103 is therefore triggered in every run. Its stray writes go to
the result entries of a hash slot that was idle in the frame, and these are
written again by the lane before the linear layer reads them. Mutant 2 is
covered at the ports by the sequencer's count of roots issued and not
taken, which enters BUSY as well.

3 Unit Tests
============

Each unit test checks a rule of the specification at the unit's ports. The
check of ``holding`` in ``tb_dout`` is new. It follows the rule that BUSY
is 1 while any root is buffered (Interface Specification, section 3.5), so
``holding`` must be high from the edge after ``root_valid`` until the root
is transferred, and low once no root is left. The linear-layer and lane
tests needed no change. The first checks every root against its level word
under random ops with level hazards. The second rejects any context write
that the lane frame does not list, since the context memories are driven
for live slots only (Hash Engine Specification, section 4.3).

Each mutant was planted by hand in a copy of ``rtl/``, ``sim/``,
``tests/`` and ``model/`` outside the repository, and the unit test was
run on the copy::

   make -C COPY/tests/unit/io test ROOT=COPY BUILD=COPY/build/io BENCHES=tb_dout
   make -C COPY/tests/unit/linear test ROOT=COPY BUILD=COPY/build/linear
   make -C COPY/tests/unit/lane test ROOT=COPY BUILD=COPY/build/lane INDEXES=1

The first failing lines were these::

   FAIL 22669 ps: holding low with 1 roots in the unit
   ERROR cycle 50735: root 0e69b0e4bb99415cf11afafc177351ab, expected 00f12700c6bc3125c05ecc1b097b12e2
   ERROR cycle 720: write of 28 outside the contract

The outcome of each mutant is given below.

=====  ==============  ====================================  ====================================
No.    Block bench     Unit test before                      Unit test after
=====  ==============  ====================================  ====================================
2      survives        ``tb_dout`` passes 8 of 8 seeds       ``tb_dout`` fails seed 1
99     survives        linear test fails seed 1              unchanged
103    survives        lane test fails 4 of 4 seeds          unchanged
=====  ==============  ====================================  ====================================

Planted in every lane, mutant 103 also failed all nine runs of the lane test
at its committed lane indexes (0 and 3, and the model columns). On the
unchanged RTL, ``make test-unit-io`` passed all 16 runs, ``tb_dout`` passed
16 seeds in the copy, and the linear and lane tests passed.

4 Open Items
============

The three mutants remain survivors of the sign-off's check, which counts
the block's bench alone. That they change nothing at the ports rests on the
reasoning and counts above and was not proved. No formal proof was run.
For mutant 99, whether a ROOT with ``root_delay`` of 3 or 4 can occur
from the ports was neither shown nor excluded. The sign-off's mutant run
was not repeated, because the bench is unchanged.

5 Conditions for Mutant 99
==========================

A ROOT reads the level port in the first cycle of the next four that
``level_busy`` leaves free, so ``root_delay`` = 4 needs the three cycles
after the issue reserved and the fourth free. The reservations, counted
from the issue of each op, are given below. Because non-root ops issue at
least 8 cycles apart and an earlier ROOT only reserves a cycle up to two
after the next one issues, the three cycles can only be filled by a LAST
from a level 19 cycles before the ROOT together with a LAST 28 cycles
before or a FIRST from a level 3 cycles before, or by one of a few similar
sets.

==========================  ==================  ==========================
Op                          Level port cycles   Ops named in the traces
==========================  ==================  ==========================
FIRST, children in a level  2, 6                Fv
LAST, children in a level   20, 21, 31          Lv
LAST, children in leaves    31                  Ll
ROOT                        ``root_delay``      R
==========================  ==================  ==========================

A second probe bench logged every issue and accept of the linear layer and
every cycle in which the sequencer could pick a ROOT, and marked each cycle
at which a ROOT picked then would have issued with a delay of 3 or 4. The
mark was checked against every real ROOT of the traces, which it
reproduced. Such cycles occur in each of the eight bench runs traced, for
example in the workload run with Ll at −28, Lv at −20 and Fv at −4, and in a
sparse load of 32-leaf subtrees with Lv at −19 and Fv at −3. None of them
is used, because the ROOT must be picked in exactly that cycle. By the RTL
this needs a root that is ready while 3 roots are issued and not taken,
and a ``dout`` handshake 6 cycles before the issue, and in the traces no
root was waiting then. Three runs that held a full fill of roots on
``dout`` while a sparse load hashed in the other fill had no such cycle
while a root waited, and about 40 runs with random single ``dout``
handshakes saw no ROOT with a delay of 3 or 4. The marked cycles of the
traced loads are counted below. The eight bench runs are those other than
``core_reset`` and ``reset_sweep``.

==========================================  ===================  ===================
Load                                        Cycles for delay 3   Cycles for delay 4
==========================================  ===================  ===================
eight bench runs, seed 1                    142                  2
32-leaf subtrees, sparse source             108                  25
held fill and sparse source (3 loads)       0                    0
==========================================  ===================  ===================

Whether a port sequence reaches ``root_delay`` = 4 was therefore neither
shown nor excluded. No run was added to the bench, and no formal check was
made.
