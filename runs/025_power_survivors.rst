======================================================
Run 025: Tests for the Mutant Survivors of Release 1.4
======================================================

1 Survivors
===========

The sign-off's mutant check on release 1.4 (run 022) left six mutants that
the block's bench does not catch. Each is now a patch in ``tests/cases/``
(``power_survivor_N.patch``) that ``make power-survivors RELEASE=1.4``
applies to a copy of the release's sources, with the check that must fail
on it. The changes are those of the check's ``mutants.csv``, narrowed to
the lane or word that its mutated netlist shows.

=====  ===========================  ============================================================
No.    Place                        Change
=====  ===========================  ============================================================
1      ``mhe_dout.sv:139``          ``stage1_valid | stage2_valid`` stuck at 0 in ``holding``
4      ``mhe_linear.sv:110``        bit 0 of ``settle`` stuck at 0, so the unit clock settles for
                                    one cycle after activity instead of two
9      ``mhe_sequencer.sv:348``     bit 7 of ``frame_count`` stuck at 1 in lane 3's
                                    ``result_ready`` term
99     ``mhe_linear.sv:514``        load of ``root_wait_word[3]`` stuck at 0
100    ``mhe_linear.sv:118``        bit 1 of ``reset_tail`` stuck at 0, so the data gates close 5
                                    cycles after a reset instead of 9
105    ``mhe_lane_control.sv:288``  ``stage_valid[8]`` stuck at 1 in ``ctx_wr_en`` of lane 1
=====  ===========================  ============================================================

2 Tests
=======

Mutants 1, 9 and 99 already failed release 1.4's unit tests, as their
counterparts 2 and 99 did in run 021. Mutant 105 acts in lane 1 alone,
and the lane test ran lane indexes 0 and 3 only. Its default now runs
every lane index of the block (0 to 3), which doubles its time to about
80 s.

Mutant 100 changes only registers inside the linear layer (``sum_value``,
the ``u_from_mont`` stages, ``plain_value``), never its ports. The block
resets the layer from ``port_rst`` through one register, so its reset
lasts as long as ``rst_n`` is low, and the data pipeline settles inside
the 5 cycles of the shortened tail whenever the reset meets the
specification's 16-cycle minimum. The block's lockstep comparison
(run 022) therefore saw no difference. The layer's own unit test drives
a new read word from the level buffer in every cycle that it is not read,
so data moves up to the last reset cycle. Two changes catch it:

- The linear unit test has a new case that resets the layer for 1 to 16
  cycles at random points of back-to-back ops and issues an op in the
  first cycle after each reset. It also checks that no port is active
  from the first edge of a reset to its end. It passes ten seeds on the
  unchanged RTL, and it failed on a trial copy whose ``a_busy`` was not
  cleared by reset (``ERROR cycle 92170: unexpected level write``), which
  the earlier test passed.
- ``make power-lockstep-linear`` binds release 1.3's linear layer beside
  release 1.4's in that unit test and compares 296 common registers and
  nets in every cycle (``tests/lockstep/linear_lockstep.sh``, seeds 1 to
  3, 24 to 36 s). It is one of release 1.4's own checks.

Mutant 4 cannot change a port or a register that both copies hold. The
cycle that it drops is one in which ``settle`` is 1 and the layer is
idle. Every gate below the unit clock is then closed, because each
enable is an activity term, and every register clocked by the unit clock
already holds its next value, the two-deep pairs
(``leaf_to``/``leaf_return_to``, ``level_to``/``level_return_to``,
``level_index``/``root_index``) included. This was proven for the linear
layer: ``tests/survivors/linear_proof.sh`` builds a miter of the two
copies with Yosys, every register exposed as an output, and ABC's
``dprove`` reports the networks equivalent at 132 common outputs and
registers. The same harness refutes mutant 100 and refuses a misspelt
register name.

3 Results
=========

``make power-survivors RELEASE=1.4`` in the working tree after commit
dbb78c4, with the files committed beside this record, gave the following
lines in 472 s:

::

   survivor power_survivor_1: caught by the dout check, 11 s: FAIL 31655956 ps: holding low with 1 roots in the unit
   survivor power_survivor_4: proven to change no port or compared register, 348 s
   survivor power_survivor_9: caught by the sequencer check, 35 s: ERROR cycle 6400467: 1 roots missing after 660800 cycles
   survivor power_survivor_99: caught by the linear check, 20 s: ERROR cycle 50735: root 0e69b0e4bb99415cf11afafc177351ab, expected 00f12700c6bc3125c05ecc1b097b12e2
   survivor power_survivor_100: caught by the lockstep check, 21 s: FAIL seed 1: 34146 mismatches on 34 signals, first at 20.000 ns falling clk sum_value
   survivor power_survivor_105: caught by the lane check, 36 s: ERROR cycle 137762: write of 26 outside the contract
   survivors: 6 of 6 caught or proven, in 472 s

The first run of the target counted mutants 1 and 105 as caught by a
bench that had not linked (the copies lay on a relative path that the
unit tests' build resolved from another folder). The script now takes
absolute paths and reports a check that did not build or start as not
run, and ``make power-survivors-test`` holds it to that with a patch that
does not compile (``power_survivor_broken.patch``). Its first run failed
because the simulator's compile error was still counted as a catch, so
the script now also takes ``Exiting due to`` as a check that did not run.
The self-test has, beside that patch, a change
without logic that must survive the linear test and the lockstep
comparison and a proof that must refute mutant 100, and it passed in
379 s. On the unchanged RTL, ``make power-units`` (5 min 34 s) and ``make
power-lockstep-linear`` pass.

4 Not Covered
=============

The proof of mutant 4 covers the linear layer alone, with both copies
starting from zero in reset, scan held off, inputs that change only at
the falling edge, and the clock gate cell modelled as a register on the
global clock, which equals its latch under that input rule. It leaves
out ``settle`` itself and the enables held inside the gate cells. Mutant
100 is caught only by the comparison with release 1.3, since no port of
the layer or the block shows it, and whether the layer's data after a
short reset can reach a port before it is written again was not proved.
The sign-off's mutant check still reads the block's bench alone, so its
count stays at 27 of 30 and 17 of 20 for release 1.4.
