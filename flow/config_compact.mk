# ----------------------------------------------------------------------
# config_compact.mk    Layout settings of release 1.5, the compact slot
# ----------------------------------------------------------------------

# Release 1.4's netlist, clock tree plan and spare plan, laid out afresh
# in a smaller outline for a hash row drawn for it. What differs from
# release 1.4's settings is set below, each with its reason.
include $(dir $(lastword $(MAKEFILE_LIST)))config_1250_power.mk

# ======================================================================
# Outline
# ======================================================================

# The outline that the trials of the specification (section 13.2) chose:
# whole 0.270 um rows and a 1.08 um core margin, a die width of
# 0.032 + 0.192 n um for the M7 rule, each rounded down from the target
# die area. The floorplan check holds the database to these figures and
# the starting utilization to its target.
export DIE_AREA  = 0 0 183.392 114.480
export CORE_AREA = 1.080 1.080 182.304 113.400

export CORE_UTILIZATION_TARGET = 72

# ======================================================================
# Floorplan
# ======================================================================

# 1.0's floorplan drawn in the new outline, with the pins of the 1.0
# slot moved as whole groups within their edges
export FOOTPRINT_TCL = $(FLOW_CONFIG_DIR)/floorplan_compact.tcl

# ======================================================================
# Placement
# ======================================================================

# The 1.0 slot's density of 0.50 cannot hold the cells here: padded by a
# site on each side, they fill 79.7% of the free area (section 13.3).
# The padding stays, and the target density stands about five points
# above the padded fill, so that the placer spreads the cells evenly
# over every region rather than packing the lanes.
export PLACE_DENSITY = 0.85

# ======================================================================
# ECO
# ======================================================================

# Release 1.4's clock tree plan is kept. On the compact slot's shorter
# tree the digest input registers nearest the clock port came earliest,
# so the ECO delays their leaves on the extracted parasitics
# (flow/eco_port_leaves.tcl).
export ECO_CLOCK_TCL              = $(FLOW_CONFIG_DIR)/eco_port_leaves.tcl
export CLK_PORT_LEAF_WINDOW_PS    = 5
export CLK_PORT_LEAF_DELAY_BUFFER = BUFx2_ASAP7_75t_R
