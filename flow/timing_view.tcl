# ----------------------------------------------------------------------
# timing_view.tcl    Liberty view of one corner
# ----------------------------------------------------------------------

set corner  $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# This corner alone is loaded, so that the view takes no clock-to-output
# of another corner. The parasitics are the sign-off's, which the
# hand-off folder also carries, and the timer is the sign-off's, so that
# the view's arcs follow its slack.
source flow/corner_libraries.tcl
source flow/read_layout.tcl

set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF_FILE)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name corregidor_mhe_$corner -cell_name corregidor_mhe $::env(LIB_FILE)
