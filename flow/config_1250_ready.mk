# ----------------------------------------------------------------------
# config_1250_ready.mk    Layout settings of the mended power base
# ----------------------------------------------------------------------

# Release 1.4's settings, with the mended input port's netlist
include $(dir $(lastword $(MAKEFILE_LIST)))config_1250_power.mk

# ======================================================================
# Clock tree
# ======================================================================

# Sink clusters are held to 24 registers, the load of release 1.4's
# fuller leaves. Left to fill up, the tree of this netlist gave 120
# leaves of 31 registers and some of up to 52, with 49.5 ps of slew at a
# register against 1.4's 37.9, and the registers' mean clk arrival came
# out 15.7 ps later than 1.0's at FF, outside the slot's 10 ps.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -apply_ndr root_only \
                  -sink_clustering_size 24
