# ----------------------------------------------------------------------
# config_compact_1333.mk    Layout settings of release 1.6, the
#                           1.333 GHz grade in the compact slot
# ----------------------------------------------------------------------

# Release 1.4's function synthesized again at 750 ps and laid out in
# release 1.5's slot: outline, pins, grid, M7 reservation, macro
# placement, tree plan, spare plan and port-leaf ECO are release 1.5's.
# What differs is set below, each with its reason.
include $(dir $(lastword $(MAKEFILE_LIST)))config_compact.mk

export CLK_PERIOD_PS = 750

# ======================================================================
# Placement
# ======================================================================

# The ends of each scan chain are port registers in func, so each chain
# starts beside its scan_in pin and ends beside its scan_out pin
export SCAN_ENDS_AT_PINS = 1

# ======================================================================
# ECO
# ======================================================================

# The port-leaf ECO measures each corner apart, since the midpoint of
# both delayed leaves that were early at FF alone and made them late at
# SS. The delay buffer adds about 20 ps at SS, so only leaves more than
# 12 ps early take one. Leaves late at both corners take the next size,
# and a port register still late moves to an earlier leaf of its branch
# within 25 um.
export CLK_PORT_LEAF_CORNERS   = each
export CLK_PORT_LEAF_WINDOW_PS = 12
export CLK_PORT_LEAF_LATE_PS   = 6
export CLK_PORT_LEAF_SIZES     = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export CLK_PORT_LEAF_REACH_UM  = 25
