# ----------------------------------------------------------------------
# config_1250.mk    Layout settings of the 1.25 GHz grade
# ----------------------------------------------------------------------

# The grade is release 1.1's RTL laid out again with clk at 800 ps. It
# takes the 1.125 GHz grade's settings as they are: outline, macro
# placement, pins, grid, M7 reservation, scan and clock gating. What
# differs is set below, each with its reason.
include $(dir $(lastword $(MAKEFILE_LIST)))config.mk

export CLK_PERIOD_PS = 800

# ======================================================================
# Floorplan
# ======================================================================

# 1.0's floorplan, with each pin then put where the signed-off 1.0
# database has it
export FOOTPRINT_TCL = $(FLOW_CONFIG_DIR)/floorplan_1250.tcl
export SLOT_DEF      = $(PROJECT_DIR)/build/flow/results/asap7/corregidor_mhe/base/8_recover.def

# ======================================================================
# Clock tree
# ======================================================================

# The top level balances its fabric to 1.0's mean clk arrival. The tree
# builder gave the grade a tree 9 ps later than 1.0's at SS (mean over
# the flip-flops 348.3 ps against 339.3), with 36.5 ps of skew against
# 52.3. The two trunk buffers that every clk sink shares take BUFx24,
# which brings the mean to 339.3 ps at SS and 187.3 ps at FF.
export POST_CTS_TCL     = $(FLOW_CONFIG_DIR)/cts_1250.tcl
export CLK_TRUNK_BUFFER = BUFx24_ASAP7_75t_R
export CLK_TRUNK_LEVELS = 2
