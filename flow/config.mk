# ----------------------------------------------------------------------
# config.mk    Layout settings of the hash block on ASAP7
# ----------------------------------------------------------------------

FLOW_CONFIG_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR     := $(abspath $(FLOW_CONFIG_DIR)/..)

export DESIGN_NAME     = corregidor_mhe
export DESIGN_NICKNAME = corregidor_mhe
export PLATFORM        = asap7

# ======================================================================
# Libraries and corners
# ======================================================================

# RVT first, so flops, clock buffers, taps and ties are RVT
export ASAP7_USE_VT = RVT LVT SLVT
export CORNER       = WC

export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
export MACRO_LIBS      = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeregfile_64x64.lib
export ADDITIONAL_LIBS = $(MACRO_LIBS)

# The macros have typical views only, so the same view serves both corners
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(MACRO_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(MACRO_LIBS)

# The platform bars the scan flops and clock gates. Scan flops are
# needed for the swap and repair, the ICG only as instantiated.
# Flip-flops other than RVT stay barred, as do cells without a scan twin.
override export DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* \
                                 DFFHQx4_* DFFLQx4_* DFFLQN* DFFASRHQNx1_* \
                                 SDFL* DHL* DLL* ICGx*DC_* \
                                 DFF*_ASAP7_75t_L DFF*_ASAP7_75t_SL \
                                 SDF*_ASAP7_75t_L SDF*_ASAP7_75t_SL \
                                 ICG*_ASAP7_75t_L ICG*_ASAP7_75t_SL

export GDS_ALLOW_EMPTY = fake.*

# M8 and M9 resistance and the clock wire, on top of the platform's values
export LAYER_PARASITICS_FILE = $(FLOW_CONFIG_DIR)/parasitics.tcl

# ======================================================================
# Synthesis
# ======================================================================

export SYNTH_NETLIST_FILES ?= $(PROJECT_DIR)/build/flow/synth/corregidor_mhe.v
export SDC_FILE             = $(PROJECT_DIR)/constraints/corregidor_mhe_flow.sdc

# The flow unsets SDC_FILE after synthesis, so the hooks that read the
# constraints again take them by a name of their own
export FLOW_SDC             = $(SDC_FILE)

# ======================================================================
# Floorplan
# ======================================================================

export PRE_FLOORPLAN_TCL  = $(FLOW_CONFIG_DIR)/outline.tcl
export FOOTPRINT_TCL      = $(FLOW_CONFIG_DIR)/floorplan.tcl
export POST_FLOORPLAN_TCL = $(FLOW_CONFIG_DIR)/scan_swap.tcl

# The outline is fixed at the figures that the derivation of the
# specification (section 8.1) gave for the frozen RTL: 48% starting
# utilization, aspect 1.6, a 1.08 um core margin. The floorplan check
# holds the database to them, and the utilization to the target.
export DIE_AREA  = 0 0 223.328 139.590
export CORE_AREA = 1.080 1.080 222.210 138.510

export CORE_UTILIZATION_TARGET = 48
export DIE_ASPECT              = 1.6
export CORE_MARGIN_UM          = 1.08

# Pins are placed with the floorplan, and again by the flow's pin step
# within the same regions once the cells are placed
export PIN_LAYERS_HORIZONTAL = M4 M6
export PIN_LAYERS_VERTICAL   = M5
export IO_PLACER_H           = $(PIN_LAYERS_HORIZONTAL)
export IO_PLACER_V           = $(PIN_LAYERS_VERTICAL)

export MACRO_ROWS_HALO_X = 2.0
export MACRO_ROWS_HALO_Y = 2.0

export PDN_TCL      = $(FLOW_CONFIG_DIR)/pdn.tcl
export POST_PDN_TCL = $(FLOW_CONFIG_DIR)/reserve_m7.tcl

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ======================================================================
# Placement
# ======================================================================

# The digest output registers are placed beside their pins before the
# first global placement and released after the second
export PRE_GLOBAL_PLACE_SKIP_IO_TCL  = $(FLOW_CONFIG_DIR)/anchors.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_CONFIG_DIR)/scan_stitch.tcl
export POST_GLOBAL_PLACE_TCL         = $(FLOW_CONFIG_DIR)/anchors_release.tcl

export SCAN_CLK_CHAINS  = 15
export SCAN_RING_CHAINS = 1

# The lanes' multiplier trees and slot multiplexers crowd M4 and M6
# when packed to the density that the rest of the block can take. A
# site of padding on each side of every cell and a density of 0.50 in
# place of 0.60 spread them over the free area east of the context
# memories (global-route overflow 762 -> 380, run 008).
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 1
export PLACE_DENSITY                      = 0.50
export GPL_TIMING_DRIVEN                  = 1

# ======================================================================
# Clock tree
# ======================================================================

export PRE_CTS_TCL            = $(FLOW_CONFIG_DIR)/cts.tcl
export POST_CTS_TCL           = $(FLOW_CONFIG_DIR)/cts_repair.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export CTS_BUF_LIST           = BUFx12_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx4_ASAP7_75t_R

# Only the root net takes the double-spaced rule. With the upper half
# of the tree on it, the trunks across the lanes took two tracks each
# where the lanes' own wires were densest (overflow 380 -> 257, run 008).
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -buf_list {$(CTS_BUF_LIST)} -apply_ndr root_only

# Hold is repaired 10 ps past the 8 ps of uncertainty, as the fast
# corner's hold moves once the wires are extracted
export HOLD_SLACK_MARGIN = 10

# ======================================================================
# Routing
# ======================================================================

# The platform's layer adjustment of 0.25 stays. The global router stops
# with gcell edges one track over the adjusted capacity, each with free
# tracks beside it, and lower adjustments on M4 and M6 left their count
# unchanged.

# Rows are filled after routing, in each flavour, so that a gap takes
# its neighbours' implant. Fillers alone took 470,000 instances.
override export FILL_CELLS = $(foreach vt,R L SL,$(foreach cell,DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5,$(cell)_ASAP7_75t_$(vt)))

# ======================================================================
# ECO and leakage recovery
# ======================================================================

# Hold is repaired 10 ps past the uncertainty again, setup 5 ps past it
export ECO_SETUP_MARGIN = 5
export ECO_HOLD_MARGIN  = 10

# Setup slack that every swapped cell must leave at the slow corner
export RECOVER_SETUP_MARGIN = 10

# ======================================================================
# Reports
# ======================================================================

export SKIP_REPORT_METRICS = 1
