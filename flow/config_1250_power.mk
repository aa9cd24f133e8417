# ----------------------------------------------------------------------
# config_1250_power.mk    Layout settings of the grade's power base
# ----------------------------------------------------------------------

# Release 1.3's spare-cell base settings, with the netlist of the clock
# gating patches. Every other setting is the spare base's.
include $(dir $(lastword $(MAKEFILE_LIST)))config_1250_spares.mk

# ======================================================================
# Clock tree
# ======================================================================

# The coarse gates add a gate to the path of most flip-flops, and the
# tree came out 40 ps later than 1.0's at SS with the root buffer of
# release 1.3, so the root takes none
export CLK_ROOT_BUFFERS =
export CTS_BUF_LIST = BUFx16f_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -apply_ndr root_only

# Tree buffers that feed a macro's clock buffer
export CLK_MEMORY_FEED_BUFFER = BUFx16f_ASAP7_75t_R
