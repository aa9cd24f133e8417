# ----------------------------------------------------------------------
# joint_inputs_slack.tcl    Worst slack with laypnr's joint-input delay
# ----------------------------------------------------------------------

# The grade's flow and sign-off time cells without the delay that
# laypnr adds where several inputs of a cell switch together
# (tools/flow_timer.tcl). This session reads the final layout and the
# sign-off's parasitics of one corner and mode with that delay on
# (JOINT_INPUTS=1) or off, and reports the worst setup and hold slack,
# so the margin against inputs switching together is known.
set corner  $::env(CORNER)
set mode    $::env(MODE)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

source flow/corner_libraries.tcl
source flow/read_layout.tcl

# After the grade's timer settings, which turn the delay off
set ::sta_joint_inputs $::env(JOINT_INPUTS)

# The port budgets take their reference register from the tree's arrival,
# so the parasitics are read before the constraints, and again after
# them as in the group session. Read after them alone, the register was
# chosen on a tree without wires, and release 1.5's dout_ready port read
# 1.8 ps more setup slack than in the group session.
read_parasitics
set ::clock_tree_built 1
source constraints/corregidor_mhe_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_parasitics

set setup [sta::worst_slack_cmd max]
set hold  [sta::worst_slack_cmd min]
set line [format "%-5s %-2s joint inputs %d  setup %8.2f ps  hold %8.2f ps" $mode $corner $::sta_joint_inputs \
            [expr {$setup * 1e12}] [expr {$hold * 1e12}]]
puts $line
set report [open $::env(REPORT_FILE) w]
puts $report $line
close $report
