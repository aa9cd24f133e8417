# ----------------------------------------------------------------------
# timing_view.tcl    Liberty view and parasitics of one corner
# ----------------------------------------------------------------------

set corner  $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# This corner alone is loaded, so that the view takes no clock-to-output
# of another corner
source flow/corner_libraries.tcl
read_db $::env(ODB_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
source $::env(SDC_FILE)
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name corregidor_mhe_$corner -cell_name corregidor_mhe $::env(LIB_FILE)
