# ----------------------------------------------------------------------
# config_1250_spares.mk    Layout settings of the grade's spare-cell base
# ----------------------------------------------------------------------

# Release 1.2's grade with spare islands added after global placement.
# Every other setting is the grade's.
include $(dir $(lastword $(MAKEFILE_LIST)))config_1250.mk

# ======================================================================
# Spare cells
# ======================================================================

# Islands on a grid of 7 by 5 over the core, with one more beside the
# ring node and one beside the sequencer. The mix, in gates an island,
# is derived in the specification from the control changes made so far.
export POST_GLOBAL_PLACE_TCL = $(FLOW_CONFIG_DIR)/spares.tcl
export SPARE_GRID      = 7 5
export SPARE_ROWS      = 4
export SPARE_GAP_SITES = 2
export SPARE_MIX       = INVx1_ASAP7_75t_R 3 BUFx2_ASAP7_75t_R 1 NAND2x1_ASAP7_75t_R 2 NOR2x1_ASAP7_75t_R 2 \
                         AND2x2_ASAP7_75t_R 3 OR2x2_ASAP7_75t_R 2 AOI21x1_ASAP7_75t_R 2 OAI21x1_ASAP7_75t_R 2 \
                         AOI22x1_ASAP7_75t_R 2 OAI22x1_ASAP7_75t_R 2 XOR2x1_ASAP7_75t_R 1 XNOR2x1_ASAP7_75t_R 1
export SPARE_TIE_LOW   = TIELOx1_ASAP7_75t_R
export SPARE_TIE_HIGH  = TIEHIx1_ASAP7_75t_R
export SPARE_FLOP      = DFFHQNx1_ASAP7_75t_R

# The tree with the spare flip-flops comes out 18 ps earlier at the
# flip-flops and 28 ps at the port registers than 1.0's at SS, so a
# buffer between the port and the trunk delays every clk sink alike
export CLK_ROOT_BUFFERS = BUFx6f_ASAP7_75t_R

# The macros' row halo, which the placement stage no longer sees
export SPARE_MACRO_HALO = $(MACRO_ROWS_HALO_X)
