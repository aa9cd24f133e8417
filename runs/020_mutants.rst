===========================================
Run 020: First Mutant Run and Its Survivors
===========================================

1 Run
=====

Mutants and coverage ran at RTL on commit a8b93b2 (``signoff run
signoff/corregidor_mhe.toml --only mutants,coverage``, 4 cores, 403 s for
the mutants). Both checks passed. Coverage reached the 90% bars on lines and
branches with no exclusion. Five mutants survived the twelve bench runs:

=====  ===========================  ==============================================  =============================
No.    Place                        Change                                          Outcome
=====  ===========================  ==============================================  =============================
2      ``mhe_dout.sv:112``          pipeline valid bits dropped from ``holding``    not reachable, see below
5      ``mhe_din.sv:72``            bit 10 of p inverted in one range comparator    better test, now caught
15     ``mhe_reset_sync.sv:30``     raw reset stuck at 1 on the bypass cell         better test, now caught
99     ``mhe_linear.sv:439``        ROOT wait on a level write in flight removed    not reachable, see below
103    ``mhe_lane_control.sv:259``  ``stage_valid[8]`` stuck at 1 in ``ctx_wr_en``  not reachable, see below
=====  ===========================  ==============================================  =============================

2 Better tests
==============

The bench held elements at p and p - 1 only in some element positions, so a
comparator of another position went untested at its bound. Because p and 0
are the same field element, a comparator that misses p changes no root, and
only RANGE_ERROR shows it. The ``errors`` run now sends, for each position
alone, a leaf with that element at p - 1 (RANGE_ERROR must stay clear) and one
with it at p (RANGE_ERROR must be set). A first version that put p into every
position at once still let the mutant survive in a clean-checkout run of the
CI checks on commit 8d9fdba, since the other comparators set the sticky bit.

No run set ``test_mode``, so the reset bypass was never used. The
``core_reset`` run now ends with a core reset taken through the bypass, and
checks that ``din_ready`` is low after its first clk edge and that a subtree
hashes correctly after it. Both mutants were planted by hand in a copy of the
RTL and failed their runs::

   BENCH FAIL core_reset at 47866.083 ns: din_ready still high one clk edge into a core reset with test_mode at 1
   BENCH FAIL errors at 77219.411 ns: STATUS.RANGE_ERROR read as 0 after an offending leaf

3 Survivors without a test
==========================

By the reasoning below, which was not proved, no input sequence at the ports
shows the other three. They stay as survivors and the design is unchanged.

- 2: BUSY also takes the sequencer's count of roots issued and not yet taken,
  which covers every root in the two pipeline stages of ``mhe_dout``.
- 99: the sequencer issues a ROOT only after the LAST that wrote the root has
  returned its done, so a ROOT never meets a level write in flight. The linear
  layer's unit test drives that case directly and catches the mutant there.
- 103: ``stage_qadd[8]`` without ``stage_valid[8]`` comes only from operation
  42 of a column slot whose hash is not live. The extra write puts a stray
  word into that slot's result entry, and no operation reads the entry before
  the lane writes it again for the next hash in that slot.
