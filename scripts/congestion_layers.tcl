# ----------------------------------------------------------------------
# congestion_layers.tcl    Global route overflow by layer and region
# ----------------------------------------------------------------------

# The flow's global routing step reports its overflow by layer only for
# its first routes, before timing repair. This session routes the
# repaired database of that step again with the flow's settings, and
# writes the per-layer table and the congestion report, which the region
# count reads.
read_db $::env(ODB_FILE)

set ::env(MIN_ROUTING_LAYER)     M2
set ::env(MIN_CLK_ROUTING_LAYER) M4
set ::env(MAX_ROUTING_LAYER)     M7
source $::env(PLATFORM_DIR)/fastroute.tcl

global_route -congestion_report_file $::env(REPORT_FILE) -congestion_iterations 30 -allow_congestion -verbose
