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
# Floorplan
# ======================================================================

# The global route's tightest area stood beside level0's pin edge, 99%
# and 102% of what detailed routing can fill, as in release 1.5 (97%).
# A strip of 4 um beside that edge, outside the halo, is held to half
# density in global placement. The same strip beside every SRAM moved
# the tightest area to level1's corner at 113%.
export SRAM_PIN_STRIP = 4 50 u_level_buffer.u_level0.u_macro

# ======================================================================
# Power grid
# ======================================================================

# The register files draw their current through six M7 straps each, and
# their centres set both rails' worst drop (1.53% and 1.46% on the first
# layout). Their macro grid takes an M7 pair every three reserved-track
# periods instead of seven.
export PDN_MACRO_PITCH = fakeregfile_64x64 0.576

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
# SS. The delay buffer adds about 24 ps at SS, so only leaves more than
# 18 ps early take one. Leaves more than 6 ps off the mean on the same
# side at both corners take the next size of leaf buffer, down where
# early and up where late, and a port register still that far off moves
# to the leaf of its branch within 25 um that brings it nearest the mean.
export CLK_PORT_LEAF_CORNERS   = each
export CLK_PORT_LEAF_WINDOW_PS = 18
export CLK_PORT_LEAF_NEAR_PS   = 6
export CLK_PORT_LEAF_SIZES     = BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R
export CLK_PORT_LEAF_REACH_UM  = 25
