# ----------------------------------------------------------------------
# port_leaf_measure.tcl    Port registers' clock as the port-leaf ECO sees it
# ----------------------------------------------------------------------

# The final database with both corners loaded, as in the ECO, so that
# the late arrival is the slow corner's and the early one the fast
# corner's
source $::env(SCRIPTS_DIR)/load.tcl
load_design 8_recover.odb 8_recover.sdc

proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/8_recover.spef
  }
}

read_parasitics
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# Port registers of clk, found as the ECO finds them
source [file join [file dirname [info script]] .. flow port_registers.tcl]
set port_flops [port_registers]

set slow {}
set fast {}
dict for {name pin} $port_flops {
  lappend slow [get_property $pin arrival_max_rise]
  lappend fast [get_property $pin arrival_min_rise]
}
puts [format "Port leaves: %d port registers, mean %.1f ps SS late, %.1f ps FF early" [dict size $port_flops] \
  [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]]
