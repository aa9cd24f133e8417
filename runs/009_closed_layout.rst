======================================================
Run 009: Sign-off of the Closed Layout and its Margins
======================================================

1 Runs
======

Run 009 is ``make signoff`` in the work tree at commit efcfb57, whose
RTL, constraints and layout settings are those of attempt I of run 008. The
layout reached GDS in 12 minutes at 8 threads, and the whole run took 45
minutes. Every check of the sign-off passed but ``record``, since the limits
had gained the die aspect and the spread placement had moved the wire
length by 14%::

   fail listed: 1 figures are not in runs/signoff.csv (--record writes them): die_aspect
   fail wire_length_um: 3.844e+05, recorded as 3.3683e+05 (within 6.74e+03)
   SIGNOFF FAIL corregidor_mhe (not signed off): 28 passed; failed: record

The project's own checks all passed: floorplan and scan targets, Vt mix and
leakage, the clock report in both modes at SS and FF and its self-test, the
margins by path group and their self-test, scan shift through all 16
chains and its self-test, and the four-state check after reset.

Run 009b is a whole sign-off of the same layout with ``--record``
(``signoff run signoff/corregidor_mhe.toml -j 6 --record``, 43 minutes),
which wrote ``runs/signoff.csv``::

   SIGNOFF PASS corregidor_mhe: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of runs 009 and 009b are these.

==============================  ==================================================
Figure                          Result
==============================  ==================================================
Setup, func at SS               +9.6 ps (``u_linear.jive_sum[25]``)
Setup, shift at SS              +189.9 ps
Hold, func and shift            +11.9 ps at FF, +40.0 ps at SS, +22.2 ps at TT
Clock arrival at the port       clk 339.3 ps SS, 184.1 ps FF; port skew 8.4 ps
registers (sign-off)
Outline                         223.328 x 139.590 µm, aspect 1.5999, 31,174 µm²
Cells                           49,537 synthesized, 58,446 placed, 51.2% final
Wire length                     384,396 µm, 587,329 vias
Static IR drop                  1.28% (8.9 mV, worst rail)
Power, workload at TT           62.5 mW, 35.0 mW of it in the macros (estimate)
Vt mix, recovered               SLVT 0.9%, LVT 2.0%, RVT 97.1%
Leakage at TT, 25 C (cells)     33.1 µW closed, 12.1 µW recovered
DRC, LVS                        0 markers beyond the stock classes; LVS pass
Coverage, mutants               lines 99.8%, branches 99.8%; 29 of 30, 18 of 20
==============================  ==================================================

2 Margins by Path Group
=======================

``make path-groups`` times the layout of run 009 in the sign-off's timer on
the sign-off's parasitics, one mode and corner a session, and puts every
timed endpoint into one group by its startpoint or endpoint. Its overall
worst slack and endpoint count matched the sign-off's report in all eight
mode, corner and check combinations. Slack is the group's worst, Near the
number of endpoints below 20 ps, and Flow the worst slack of the group in
the layout tool's timer on the flow's own extraction. No register has an
asynchronous pin, so there is no recovery or removal check, and the reset
groups hold the synchronous paths from the reset synchronizers. Setup at
SS in ``func`` is listed below, in ps.

========================  =====  ======  ====  =================================================================  ======
Group                     Ends   Slack   Near  Worst endpoint                                                     Flow
========================  =====  ======  ====  =================================================================  ======
lane 1 operand select     312    35.6    0     ``g_lane[1].u_lane.u_mult.two_q[8]$_DFF_P_/D``                     11.0
lane 2 partial products   712    16.6    12    ``g_lane[3].u_lane.u_mult.rows_q[0][27]$_DFF_P_/D``                10.0
lane 3 product            248    13.2    25    ``g_lane[2].u_lane.u_mult.product_q[47]$_DFF_P_/D``                6.5
lane 4 reduction factor   252    17.3    1     ``g_lane[3].u_lane.u_mult.carry_q[1]$_DFF_P_/D``                   11.7
lane 5 reduced u, base    288    15.0    5     ``g_lane[3].u_lane.u_mult.u[30]$_DFF_P_/D``                        10.0
lane 6 step sum           148    12.9    10    ``g_lane[2].u_lane.u_fold.w_q[35]$_DFF_P_/D``                      10.2
lane 7 fold sum           128    14.0    8     ``g_lane[0].u_lane.u_fold.v_q[31]$_DFF_P_/D``                      10.6
lane 8 select, writeback  4216   18.5    5     ``g_lane[1].u_lane.g_slot[1].x[24]$_DFF_P_/D``                     10.3
lane control              540    225.3   0     ``g_lane[3].u_lane.u_control.chain_step[1]$_DFFE_PP_/D``           207.8
linear layer              2444   9.6     71    ``u_linear.jive_sum[25]$_DFF_P_/D``                                -25.4
sequencer, tree walk      982    22.6    0     ``u_sequencer.g_fill[1].u_fill.one_short$_DFF_P_/D``               10.4
input unit                391    21.5    0     ``u_din.head[119]$_DFFE_PP_/D``                                    11.3
output unit               642    258.0   0     ``u_dout.head[123]$_DFFE_PP_/D``                                   251.1
clock gate enables        158    19.0    2     ``u_linear.g_entry[0].u_gate_entry.u_icg/ENA``                     10.4
u_leaf0 read              372    330.6   0     ``u_linear.source_word[29]$_DFF_P_/D``                             324.2
u_leaf0 write             138    262.6   0     ``u_leaf_buffer.u_leaf0.u_macro/ce_in``                            256.8
u_leaf1 read              372    328.3   0     ``u_linear.source_word[29]$_DFF_P_/D``                             323.1
u_leaf1 write             138    286.6   0     ``u_leaf_buffer.u_leaf1.u_macro/addr_in[4]``                       271.3
u_level0 read             496    232.9   0     ``u_linear.root_word[99]$_DFF_P_/D``                               215.5
u_level0 write            134    467.2   0     ``u_level_buffer.u_level0.u_macro/ce_in``                          458.7
u_level1 read             496    234.9   0     ``u_linear.root_word[99]$_DFF_P_/D``                               217.2
u_level1 write            134    406.0   0     ``u_level_buffer.u_level1.u_macro/wd_in[0]``                       401.1
u_ctx_input read          1984   367.5   0     ``g_lane[0].u_lane.g_slot[7].x[5]$_DFF_P_/D``                      355.9
u_ctx_input write         76     371.2   0     ``u_ctx.u_ctx_input.u_macro/raddr_in[0]``                          360.7
u_ctx_result read         62     453.3   0     ``u_linear.source_word[15]$_DFF_P_/D``                             455.9
u_ctx_result write        78     181.9   0     ``u_ctx.u_ctx_result.u_macro/wdata_in[5]``                         168.3
din                       129    126.3   0     ``u_din.in_data[93]$_DFFE_PP_/D``                                  129.1
din_ready                 1      151.9   0     ``din_ready``                                                      120.6
dout                      129    276.4   0     ``dout_valid``                                                     239.8
dout_ready load, pop      388    17.8    2     ``u_dout.head[123]$_DFFE_PP_/D``                                   13.7
ring in                   42     2025.6  0     ``u_ring_node.in_valid$_SDFF_PP0_/D``                              2023.5
ring out                  42     1993.4  0     ``ring_out_data[6]``                                               1977.3
crossings                 24     633.1   0     ``u_ring_node.u_busy_sync.first_stage$_DFF_P_/D``                  622.9
ring node                 130    51.0    0     ``u_ring_node.subtree_gray[14]$_SDFFE_PP0P_/D``                    34.5
reset pins                6      814.4   0     ``u_ring_rst_sync.first_stage$_DFF_P_/D``                          814.4
synchronous reset         1551   71.0    0     ``u_sequencer.g_fill[1].u_fill.g_level[5].window[4]$_DFFE_PP_/D``  55.2
scan chains               11839  116.2   0     ``scan_out[4]``                                                    79.8
other                     2      547.2   0     ``u_level_buffer.bank_last$_DFF_P_/D``                             539.7
========================  =====  ======  ====  =================================================================  ======

Every stage of the lane loop meets setup at SS with 12.9 to 35.6 ps, so the
8-cycle loop of finding R4 holds at the slow corner. The linear layer is the
worst group, with 71 endpoints below 20 ps. The scan path from ``scan_in[0]``
that was the worst ``func`` path of run 007 now has 116 ps. In ``shift``
the worst setup at SS is +189.9 ps in the reset group, where ``rst_n``
reaches 458 registers through the synchronizer bypass within its bound, and
the scan links have +5,582 ps. Hold in ``shift`` is that of ``func``.

Hold at FF in ``func`` is listed below.

========================  =====  =====  ====  ========================================================  =====
Group                     Ends   Slack  Near  Worst endpoint                                            Flow
========================  =====  =====  ====  ========================================================  =====
lane 1 operand select     312    48.5   0     ``g_lane[3].u_lane.u_mult.a_q[14]$_DFF_P_/D``             47.9
lane 2 partial products   712    42.5   0     ``g_lane[3].u_lane.u_mult.rows_q[1][14]$_DFF_P_/D``       44.0
lane 3 product            248    46.6   0     ``g_lane[0].u_lane.u_mult.product_q[0]$_DFF_P_/D``        29.7
lane 4 reduction factor   252    19.5   1     ``g_lane[3].u_lane.u_mult.high_q[13]$_DFF_P_/D``          19.7
lane 5 reduced u, base    288    31.2   0     ``g_lane[3].u_lane.u_fold.shift_add_q$_DFF_P_/D``         31.8
lane 6 step sum           148    40.1   0     ``g_lane[3].u_lane.u_fold.w_q[0]$_DFF_P_/D``              32.9
lane 7 fold sum           128    33.2   0     ``g_lane[2].u_lane.u_fold.v_q[4]$_DFF_P_/D``              34.3
lane 8 select, writeback  4216   33.7   0     ``g_lane[0].u_lane.ctx_wr_data[40]$_DFF_P_/D``            28.1
lane control              540    19.4   1     ``g_lane[1].u_lane.u_control.stage_group[7]$_DFF_P_/D``   19.6
linear layer              2444   15.2   95    ``u_linear.row_y[39]$_DFF_P_/D``                          15.7
sequencer, tree walk      982    23.6   0     ``u_sequencer.done_tag_q[1]$_DFF_P_/D``                   25.2
input unit                391    33.2   0     ``u_din.tail[86]$_DFFE_PP_/D``                            33.7
output unit               642    18.9   1     ``u_dout.stage2_data[37]$_DFF_P_/D``                      18.7
clock gate enables        158    102.6  0     ``u_linear.u_gate_hold.u_icg/ENA``                        105.6
u_leaf0 read              372    226.3  0     ``u_linear.left_word[8]$_DFF_P_/D``                       226.3
u_leaf0 write             138    15.9   3     ``u_leaf_buffer.u_leaf0.u_macro/wd_in[112]``              17.4
u_leaf1 read              372    223.4  0     ``u_linear.left_word[8]$_DFF_P_/D``                       223.1
u_leaf1 write             138    16.2   5     ``u_leaf_buffer.u_leaf1.u_macro/wd_in[93]``               17.2
u_level0 read             496    214.6  0     ``u_linear.left_word[104]$_DFF_P_/D``                     212.4
u_level0 write            134    21.4   0     ``u_level_buffer.u_level0.u_macro/wd_in[77]``             22.8
u_level1 read             496    212.9  0     ``u_linear.left_word[104]$_DFF_P_/D``                     210.8
u_level1 write            134    23.1   0     ``u_level_buffer.u_level1.u_macro/ce_in``                 26.7
u_ctx_input read          1984   223.1  0     ``g_lane[3].u_lane.g_slot[3].x[24]$_DFF_P_/D``            221.3
u_ctx_input write         76     25.0   0     ``u_ctx.u_ctx_input.u_macro/raddr_in[5]``                 26.8
u_ctx_result read         62     189.0  0     ``u_linear.source_word[13]$_DFF_P_/D``                    187.1
u_ctx_result write        78     24.0   0     ``u_ctx.u_ctx_result.u_macro/raddr_in[4]``                26.3
din                       129    29.9   0     ``u_din.in_data[101]$_DFFE_PP_/D``                        27.9
din_ready                 1      97.6   0     ``din_ready``                                             86.4
dout                      129    59.5   0     ``dout_data[85]``                                         41.9
dout_ready load, pop      388    26.2   0     ``u_dout.count[0]$_DFF_P_/D``                             26.7
ring in                   42     11.9   37    ``u_ring_node.in_data[39]$_DFF_P_/D``                     11.9
ring out                  42     54.5   0     ``ring_out_data[34]``                                     49.3
ring node                 130    24.6   0     ``u_ring_node.u_subtree_sync.second_stage[9]$_DFF_P_/D``  24.6
synchronous reset         1551   31.3   0     ``u_ring_rst_core_sync.second_stage$_DFF_P_/D``           31.5
scan chains               11839  14.1   1463  ``g_lane[3].u_lane.g_slot[1].acc[5]$_DFF_P_/SI``          14.8
other                     2      31.3   0     ``u_leaf_buffer.rd_bank_last$_DFF_P_/D``                  33.0
========================  =====  =====  ====  ========================================================  =====

Hold at SS in ``func`` is listed below.

========================  =====  =====  ====  ========================================================  =====
Group                     Ends   Slack  Near  Worst endpoint                                            Flow
========================  =====  =====  ====  ========================================================  =====
lane 1 operand select     312    119.0  0     ``g_lane[3].u_lane.u_mult.a_q[14]$_DFF_P_/D``             122.9
lane 2 partial products   712    95.3   0     ``g_lane[3].u_lane.u_mult.rows_q[1][14]$_DFF_P_/D``       97.8
lane 3 product            248    104.8  0     ``g_lane[2].u_lane.u_mult.product_q[0]$_DFF_P_/D``        79.4
lane 4 reduction factor   252    56.9   0     ``g_lane[3].u_lane.u_mult.high_q[13]$_DFF_P_/D``          57.7
lane 5 reduced u, base    288    82.4   0     ``g_lane[1].u_lane.u_fold.shift_add_q$_DFF_P_/D``         84.3
lane 6 step sum           148    97.6   0     ``g_lane[3].u_lane.u_fold.w_q[0]$_DFF_P_/D``              85.5
lane 7 fold sum           128    80.3   0     ``g_lane[2].u_lane.u_fold.v_q[4]$_DFF_P_/D``              82.1
lane 8 select, writeback  4216   87.5   0     ``g_lane[3].u_lane.ctx_wr_data[7]$_DFF_P_/D``             82.5
lane control              540    50.7   0     ``g_lane[2].u_lane.u_control.stage_qsub[7]$_DFF_P_/D``    52.9
linear layer              2444   50.8   0     ``u_linear.row_x[77]$_DFF_P_/D``                          52.1
sequencer, tree walk      982    61.3   0     ``u_sequencer.done_tag_q[1]$_DFF_P_/D``                   64.5
input unit                391    83.7   0     ``u_din.tail[65]$_DFFE_PP_/D``                            84.5
output unit               642    56.5   0     ``u_dout.stage2_data[37]$_DFF_P_/D``                      56.1
clock gate enables        158    227.8  0     ``u_linear.u_gate_hold.u_icg/ENA``                        233.4
u_leaf0 read              372    265.1  0     ``u_linear.left_word[8]$_DFF_P_/D``                       264.0
u_leaf0 write             138    99.4   0     ``u_leaf_buffer.u_leaf0.u_macro/wd_in[112]``              102.7
u_leaf1 read              372    260.5  0     ``u_linear.left_word[8]$_DFF_P_/D``                       258.4
u_leaf1 write             138    99.4   0     ``u_leaf_buffer.u_leaf1.u_macro/wd_in[93]``               101.7
u_level0 read             496    236.2  0     ``u_linear.root_word[6]$_DFF_P_/D``                       234.8
u_level0 write            134    109.9  0     ``u_level_buffer.u_level0.u_macro/wd_in[77]``             113.3
u_level1 read             496    229.0  0     ``u_linear.root_word[6]$_DFF_P_/D``                       228.8
u_level1 write            134    112.0  0     ``u_level_buffer.u_level1.u_macro/wd_in[6]``              114.9
u_ctx_input read          1984   243.4  0     ``g_lane[0].u_lane.g_slot[5].y[25]$_DFF_P_/D``            238.4
u_ctx_input write         76     124.3  0     ``u_ctx.u_ctx_input.u_macro/wdata_in[34]``                128.2
u_ctx_result read         62     202.7  0     ``u_linear.source_word[13]$_DFF_P_/D``                    197.9
u_ctx_result write        78     102.0  0     ``u_ctx.u_ctx_result.u_macro/raddr_in[4]``                111.7
din                       129    73.7   0     ``u_din.in_data[83]$_DFFE_PP_/D``                         73.0
din_ready                 1      201.1  0     ``din_ready``                                             180.4
dout                      129    131.2  0     ``dout_data[85]``                                         98.7
dout_ready load, pop      388    67.1   0     ``u_dout.count[0]$_DFF_P_/D``                             69.0
ring in                   42     40.0   0     ``u_ring_node.in_data[39]$_DFF_P_/D``                     40.4
ring out                  42     123.8  0     ``ring_out_data[34]``                                     111.1
ring node                 130    62.9   0     ``u_ring_node.u_subtree_sync.second_stage[9]$_DFF_P_/D``  63.5
synchronous reset         1551   79.7   0     ``u_ring_rst_core_sync.second_stage$_DFF_P_/D``           80.5
scan chains               11839  41.3   0     ``g_lane[0].u_lane.u_fold.v_q[0]$_DFF_P_/SI``             41.1
other                     2      76.0   0     ``u_leaf_buffer.rd_bank_last$_DFF_P_/D``                  79.2
========================  =====  =====  ====  ========================================================  =====

The crossing and reset-pin groups hold only ``set_max_delay`` paths and
have no hold check. At FF the scan links (1,463 endpoints below 20 ps), the
ring inputs and the write ports of the leaf memories are the closest to
the hold limit.

3 Correlation
=============

Against the sign-off's timing of the same database, the flow's extraction
in the sign-off's timer is at most 2.8 ps more optimistic in any group
(``din``) and 1.3 ps at any endpoint within 100 ps of failing, so the 10 ps
of setup slack that the leakage recovery leaves (``RECOVER_SETUP_MARGIN``)
covers it. The layout tool's own timer reads less slack than the sign-off
on most groups, by up to 35 ps in the linear layer (-25.4 ps against +9.6
ps), where it times a full-adder arc at 63 ps that OpenSTA times at 50 ps.
The flow is therefore pessimistic there, and the hand-off's timing views are
written in the sign-off's timer (section 5).

4 Clock Tree
============

``make clock-report`` gave the figures of section 7.5 of the specification
on this layout: ``clk`` insertion 327.7 to 359.8 ps at the flip-flops at SS
(175.2 to 194.8 ps at FF), global skew 52.3 ps at SS and 29.7 ps at FF,
745 buffers in 8 levels, 158 clock gates. The macro clock pins arrive 14 to
42 ps after the mean flip-flop at SS.

5 Hand-off Views
================

``make handoff`` on this layout wrote the views with the SS and FF Liberty
timed in OpenSTA on the sign-off's SPEF (one file serves all corners, since
the sign-off extracts once with one set of RC rules). A fresh OpenSTA
session read only the hand-off netlist, SPEF and SDC with the kit's Liberty,
and its worst slack matched the sign-off's, as listed below in ps.

=====  ======  =====  ========  ========  ======
Mode   Corner  Check  Sign-off  Hand-off  Gap
=====  ======  =====  ========  ========  ======
func   SS      setup  9.595     9.595     0.000
func   SS      hold   40.000    39.989    -0.011
func   FF      setup  244.946   244.944   -0.002
func   FF      hold   11.892    11.907    0.015
shift  SS      setup  189.872   189.872   0.000
shift  SS      hold   40.000    39.989    -0.011
shift  FF      setup  508.941   508.941   0.000
shift  FF      hold   11.892    11.907    0.015
=====  ======  =====  ========  ========  ======

The views' check then held every port arc to its budget, with the least
margins at SS of 68.0 ps on the setup of ``dout_ready`` and 158.6 ps on the
clock-to-output of ``din_ready``, and at FF of 16.7 ps on the hold of
``ring_in_data[39]``. The LEF, the GDS and the fixed outline agree, every
pin is on its side and layer, and all 1,164 reserved M7 tracks are open.

A first ``make handoff`` wrote the Liberty views in the layout tool's timer
and failed the check, since its SS view gave ``clk`` a minimum period of
909.6 ps. The OpenSTA views carry no minimum period, since the internal
paths are signed off in the block.

6 Not Covered
=============

The TT corner and setup at FF are checked by the sign-off but not tabulated
by group. Figures through the SRAMs rest on their typical-only views with
a 10% derate, and are estimates. The hand-off timing compares only the worst
figures of each mode and corner, not endpoints or slews.
