# ----------------------------------------------------------------------
# floorplan_wrong_settings.mk    Settings the floorplan check must refuse
# ----------------------------------------------------------------------

# Utilization and top routing layer off target; the rest as in the flow
export CORE_UTILIZATION_TARGET = 60
export DIE_ASPECT              = 1.6
export MACRO_ROWS_HALO_X       = 2.0
export MACRO_ROWS_HALO_Y       = 2.0
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M9
export SCAN_CLK_CHAINS         = 15
export SCAN_RING_CHAINS        = 1
