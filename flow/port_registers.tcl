# ----------------------------------------------------------------------
# port_registers.tcl    Port registers of clk and their clock pins
# ----------------------------------------------------------------------

# The registers that a clk data port reaches or comes from, by name,
# each with its clock pin, as the clock report finds them
proc port_registers {} {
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
    utl::error FLW 940 "no clk port registers found"
  }
  return $port_flops
}
