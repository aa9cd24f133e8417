# ----------------------------------------------------------------------
# flow_timer.tcl    laypnr timer settings of the 1.25 GHz grade
# ----------------------------------------------------------------------

# The flow's stages read this file in place of the platform's hook,
# which only silences a Liberty warning; it is read first
if {[info exists ::env(PLATFORM_DIR)] && [file exists $::env(PLATFORM_DIR)/liberty_suppressions.tcl]} {
  source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
}

# laypnr's timer adds a delay to a cell arc where other inputs of the
# cell can switch together with the arc's input (its report_dcalc
# prints it as "Inputs that switch together"). OpenSTA, the sign-off's
# timer, does not. On the 1.0 layout, with the same DEF, SPEF and
# Liberty, a full adder's CI to CON arc read 56.4 ps against 43.5 ps,
# and the worst linear-layer path -20.6 ps against +21.8 ps. With the
# addition off, laypnr's worst setup slack was +9.51 ps against the
# sign-off timer's +9.59 ps. The grade's flow repairs what the sign-off
# times.
set ::sta_joint_inputs 0
