# ----------------------------------------------------------------------
# eco_port_leaves.tcl    Port-register clock leaves drawn to their mean
# ----------------------------------------------------------------------

# The digest input registers nearest the clock port arrive earliest, and
# on the compact slot's shorter tree the port registers spread over
# about 20 ps where the top level allows 16.7. Measured on the extracted
# parasitics, each clock leaf buffer whose port registers arrive more
# than CLK_PORT_LEAF_WINDOW_PS before the port registers' mean gets a
# delay buffer at its input. The tree builder's own estimate at the
# clock tree stage did not predict which leaves end early.
set window       $::env(CLK_PORT_LEAF_WINDOW_PS)
set delay_master $::env(CLK_PORT_LEAF_DELAY_BUFFER)

proc clock_arrival {pin} {
  expr {([get_property $pin arrival_max_rise] + [get_property $pin arrival_min_rise]) / 2.0}
}

# Port registers of clk, as the clock report finds them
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

# Arrival by leaf buffer
set total 0.0
set leaf_arrivals {}
dict for {name pin} $port_flops {
  set arrival [clock_arrival $pin]
  set total [expr {$total + $arrival}]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  dict lappend leaf_arrivals [get_full_name [get_property $driver instance]] $arrival
}
set mean [expr {$total / [dict size $port_flops]}]

set delayed 0
dict for {leaf arrivals} $leaf_arrivals {
  set leaf_mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {$leaf_mean >= $mean - $window || ![string match clkbuf_* $leaf]} {
    continue
  }
  set buffer [insert_buffer -buffer_cell $delay_master -load_pins [get_pins $leaf/A] \
                -buffer_name clkbuf_port_delay -net_name clknet_port_delay]
  set_dont_touch $buffer
  [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  puts [format "ECO clock leaf: %s delayed by %s, %d port registers at %+.1f ps from their mean" \
          $leaf [get_full_name $buffer] [llength $arrivals] [expr {$leaf_mean - $mean}]]
  incr delayed
}
puts [format "ECO clock leaves: %d of %d delayed, port registers' mean %.1f ps" \
        $delayed [dict size $leaf_arrivals] $mean]
