# ----------------------------------------------------------------------
# floorplan_wrong_settings.mk    Settings the floorplan check must refuse
# ----------------------------------------------------------------------

# Utilization, top routing layer and outline off target; the rest as in
# the flow
export DIE_AREA                = 0 0 223.520 139.590
export CORE_AREA               = 1.080 1.080 222.210 138.510
export CORE_UTILIZATION_TARGET = 60
export DIE_ASPECT              = 1.6
export MACRO_ROWS_HALO_X       = 2.0
export MACRO_ROWS_HALO_Y       = 2.0
export MIN_ROUTING_LAYER       = M2
export MAX_ROUTING_LAYER       = M9
export SCAN_CLK_CHAINS         = 15
export SCAN_RING_CHAINS        = 1
