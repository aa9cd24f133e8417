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
set port_flops {}
foreach data_port [get_ports -quiet *] {
  if {[get_property $data_port clocks] ne "" ||
      "clk" ni [lmap item [get_property $data_port clock_domains] {get_name $item}]} {
    continue
  }
  if {[get_property $data_port direction] eq "input"} {
    set cells [get_fanout -from $data_port -endpoints_only -only_cells -trace_arcs enabled]
  } else {
    set cells [get_fanin -to $data_port -startpoints_only -only_cells -trace_arcs enabled]
  }
  foreach cell $cells {
    set clock_pin [get_pins -quiet -of_objects $cell -filter "is_clock"]
    if {[llength $clock_pin] == 1} {
      dict set port_flops [get_full_name $cell] $clock_pin
    }
  }
}
if {[dict size $port_flops] == 0} {
  utl::error FLW 941 "no clk port registers found"
}

set slow {}
set fast {}
dict for {name pin} $port_flops {
  lappend slow [get_property $pin arrival_max_rise]
  lappend fast [get_property $pin arrival_min_rise]
}
puts [format "Port leaves: %d port registers, mean %.1f ps SS late, %.1f ps FF early" [dict size $port_flops] \
  [expr {[tcl::mathop::+ {*}$slow] / [llength $slow]}] [expr {[tcl::mathop::+ {*}$fast] / [llength $fast]}]]
