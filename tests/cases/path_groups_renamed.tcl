# ----------------------------------------------------------------------
# path_groups_renamed.tcl    Stage 1 group after a register rename
# ----------------------------------------------------------------------

group "lane 1 operand select" to pins {g_lane[*].u_lane.u_mult.a_reg[*]*/D g_lane[*].u_lane.u_mult.neg_q[*]*/D
                                       g_lane[*].u_lane.u_mult.one_q[*]*/D g_lane[*].u_lane.u_mult.two_q[*]*/D}
