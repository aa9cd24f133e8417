# ----------------------------------------------------------------------
# floorplan_compact_wrong_settings.mk    Compact slot settings to refuse
# ----------------------------------------------------------------------

# Utilization, top routing layer and outline off the compact slot's
# targets; the rest as in the flow
export DIE_AREA                = 0 0 200.480 124.740
export CORE_AREA               = 1.080 1.080 199.206 123.660
export CORE_UTILIZATION_TARGET = 48
export DIE_ASPECT              = 1.6
export MACRO_ROWS_HALO_X       = 2.0
export MACRO_ROWS_HALO_Y       = 2.0
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M9
export SCAN_CLK_CHAINS         = 15
export SCAN_RING_CHAINS        = 1
