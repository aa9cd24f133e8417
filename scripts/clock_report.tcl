# ----------------------------------------------------------------------
# clock_report.tcl    Clock tree figures at one corner and mode
# ----------------------------------------------------------------------

set corner      $::env(CORNER)
set mode        $::env(MODE)
set lib_dir     $::env(PLATFORM_DIR)/lib/NLDM
set sdc_file    constraints/corregidor_mhe_$mode.sdc
set clock_names {clk ring_clk}
if {[info exists ::env(CLOCKS)]} {
  set clock_names $::env(CLOCKS)
}

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

if {![file exists $sdc_file]} {
  fail "no constraints for mode $mode ($sdc_file)"
}

source flow/corner_libraries.tcl
source flow/read_layout.tcl
read_parasitics

# The constraints ask for the mean arrival, and the timer keeps the net
# models it built for that, so the parasitics are read again after them
set ::clock_tree_built 1
source $sdc_file
set_propagated_clock [all_clocks]
read_parasitics

# ring_clk drives no clock gate and no macro
set required {clk {flops gates macros} ring_clk {flops}}

# ======================================================================
# Pin figures
# ======================================================================

# Arrival at a clock pin, midway between early and late, so that the
# derates of the constraints cancel and the figure is the tree's own
proc arrival {pin} {
  set late  [get_property $pin arrival_max_rise]
  set early [get_property $pin arrival_min_rise]
  foreach value [list $late $early] {
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no clock arrives at [get_full_name $pin]"
    }
  }
  expr {($late + $early) / 2.0}
}

proc slew {pin} {
  set worst 0.0
  foreach edge {rise fall} {
    set value [get_property $pin slew_max_$edge]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      fail "no slew at [get_full_name $pin]"
    }
    set worst [expr {max($worst, $value)}]
  }
  return $worst
}

proc clock_names_of {pin} {
  lmap clock [get_property $pin clocks] {get_name $clock}
}

# {count least mean latest} of the arrivals at a list of pins
proc spread {pins} {
  set arrivals [lsort -real [lmap pin $pins {arrival $pin}]]
  set count [llength $arrivals]
  list $count [lindex $arrivals 0] [expr {[tcl::mathop::+ {*}$arrivals] / $count}] [lindex $arrivals end]
}

proc sta_pin {iterm} {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    fail "the timer has no pin $name"
  }
  return $pin
}

# ======================================================================
# Tree walk
# ======================================================================

# Walks the tree of one clock port through buffers and clock gates.
# Fills the caller's tree array: buffers, gates, sinks (pin depth),
# pins (every pin of the tree) and drivers (sink pin to its driver).
proc walk_tree {port} {
  upvar tree tree
  set block [ord::get_db_block]
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    fail "no clock port $port in the layout"
  }
  set tree(buffers) {}
  set tree(gates)   {}
  set tree(sinks)   {}
  set tree(pins)    [list [sta::find_pin $port]]
  set tree(drivers) {}

  set work [list [list [$bterm getNet] 0 $port]]
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net depth driver
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set pin  [sta_pin $iterm]
      set cell [get_property $pin instance]
      lappend tree(pins) $pin

      # An inverter would turn the edges, so the walk fails on one
      if {[get_property $cell is_buffer] || [get_property $cell is_clock_gate]} {
        set output "NULL"
        foreach candidate [$inst getITerms] {
          if {[$candidate isOutputSignal]} {
            set output $candidate
          }
        }
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
          fail "[$inst getName] on the $port tree drives nothing"
        }
        lappend tree(pins) [sta_pin $output]
        if {[get_property $cell is_clock_gate]} {
          lappend tree(gates) $pin
          lappend work [list [$output getNet] $depth [$inst getName]]
        } else {
          lappend tree(buffers) [$inst getName]
          lappend work [list [$output getNet] [expr {$depth + 1}] [$inst getName]]
        }
      } elseif {[get_property $pin is_clock] || [get_property $pin is_register_clock]} {
        dict set tree(sinks) $pin $depth
        dict set tree(drivers) $pin $driver
      } else {
        fail "[get_full_name $pin] ([[$inst getMaster] getName]) on the $port tree is neither a tree cell nor a clock pin"
      }
    }
  }
}

# ======================================================================
# Figures by clock
# ======================================================================

set delay_lines {}
set skew_lines  {}
set port_means  {}
set tree_lines  {}
set macro_lines {}

foreach clock_name $clock_names {
  set clock [get_clocks -quiet $clock_name]
  if {[llength $clock] != 1} {
    fail "no clock $clock_name in $sdc_file"
  }
  set sources [get_property $clock sources]
  if {[llength $sources] != 1} {
    fail "clock $clock_name has [llength $sources] sources, not one port"
  }
  set port [get_full_name [lindex $sources 0]]
  array unset tree
  walk_tree $port

  # Sink classes
  set block  [ord::get_db_block]
  set flops  {}
  set macros {}
  set flop_of_cell {}
  dict for {pin depth} $tree(sinks) {
    if {$clock_name ni [clock_names_of $pin]} {
      fail "[get_full_name $pin] on the $port tree has no clock $clock_name"
    }
    set cell_name [get_full_name [get_property $pin instance]]
    if {[[[$block findInst $cell_name] getMaster] isBlock]} {
      lappend macros $pin
    } else {
      lappend flops $pin
      dict set flop_of_cell $cell_name $pin
    }
  }
  set gates $tree(gates)

  # The walk and the timer must agree on the flops
  set timer_flops 0
  foreach pin [all_registers -clock $clock -clock_pins] {
    set cell_name [get_full_name [get_property $pin instance]]
    if {![[[$block findInst $cell_name] getMaster] isBlock]} {
      incr timer_flops
      if {![dict exists $flop_of_cell $cell_name]} {
        fail "the timer clocks $cell_name on $clock_name, which the walk of the $port tree does not reach"
      }
    }
  }
  if {$timer_flops != [llength $flops]} {
    fail "$clock_name reaches $timer_flops flops in the timer and [llength $flops] through the tree walk"
  }

  set classes [expr {[dict exists $required $clock_name] ? [dict get $required $clock_name] : {flops}}]
  foreach class {flops gates macros} {
    set pins [set $class]
    if {[llength $pins] == 0} {
      if {$class in $classes} {
        fail "clock $clock_name reaches no $class"
      }
      lappend delay_lines [format "%-10s %-8s %6d %8s %8s %8s" $clock_name $class 0 - - -]
      continue
    }
    lassign [spread $pins] count least mean latest
    lappend delay_lines [format "%-10s %-8s %6d %8.1f %8.1f %8.1f" $clock_name $class $count $least $mean $latest]
    set figures($class) [list $least $mean $latest]
  }

  # Global skew over every capturing sink, flops and macros
  lassign [spread [concat $flops $macros]] - earliest - latest
  set flop_mean [lindex $figures(flops) 1]

  # Port registers capture an input or launch an output that is timed
  # against this clock
  set port_flops {}
  foreach data_port [get_ports -quiet *] {
    if {$clock_name ni [lmap item [get_property $data_port clock_domains] {get_name $item}]} {
      continue
    }
    if {[get_property $data_port clocks] ne ""} {
      continue
    }
    if {[get_property $data_port direction] eq "input"} {
      set cells [get_fanout -from $data_port -endpoints_only -only_cells -trace_arcs enabled]
    } else {
      set cells [get_fanin -to $data_port -startpoints_only -only_cells -trace_arcs enabled]
    }
    foreach cell $cells {
      set cell_name [get_full_name $cell]
      if {[dict exists $flop_of_cell $cell_name]} {
        dict set port_flops $cell_name [dict get $flop_of_cell $cell_name]
      }
    }
  }
  set port_flops [dict values $port_flops]
  if {[llength $port_flops] == 0} {
    fail "no port registers on clock $clock_name"
  }
  set port_offset 0.0
  set port_worst ""
  foreach pin $port_flops {
    set offset [expr {abs([arrival $pin] - $flop_mean)}]
    if {$offset >= $port_offset} {
      set port_offset $offset
      set port_worst [get_full_name $pin]
    }
  }
  lassign [spread $port_flops] port_count port_least port_mean port_latest
  lappend skew_lines [format "%-10s %8.1f %6d %8.1f %8.1f  %s" $clock_name [expr {$latest - $earliest}] \
    $port_count [expr {$port_latest - $port_least}] $port_offset $port_worst]
  lappend port_means [format "%s %.1f" $clock_name $port_mean]

  # Slew, buffers and levels
  set worst_slew 0.0
  set worst_pin ""
  foreach pin $tree(pins) {
    set value [slew $pin]
    if {$value >= $worst_slew} {
      set worst_slew $value
      set worst_pin [get_full_name $pin]
    }
  }
  set sink_slew [tcl::mathfunc::max {*}[lmap pin [dict keys $tree(sinks)] {slew $pin}]]
  set buffers [llength $tree(buffers)]
  if {$buffers == 0} {
    fail "clock $clock_name has no tree buffers"
  }
  set levels [tcl::mathfunc::max {*}[dict values $tree(sinks)]]
  lappend tree_lines [format "%-10s %7d %6d %6d %6d %8.1f %8.1f  %s" $clock_name $buffers [llength $gates] $levels \
    [llength $tree(pins)] $sink_slew $worst_slew $worst_pin]

  # Macro clock pins against the mean flop arrival
  foreach pin [lsort -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $macros] {
    set at [arrival $pin]
    lappend macro_lines [format "%-10s %-36s %-46s %8.1f %8.1f %8.1f" $clock_name [get_full_name $pin] \
      [dict get $tree(drivers) $pin] $at [expr {$at - $flop_mean}] [slew $pin]]
  }
  unset figures
}

# ======================================================================
# Report
# ======================================================================

set lines {}
lappend lines "Clock tree at corner $corner, mode $mode (ps)"
lappend lines "Layout       [file tail $::env(ODB_FILE)]"
lappend lines "Parasitics   [file tail $::env(SPEF_FILE)]"
lappend lines "Constraints  [file tail $sdc_file]"
lappend lines ""
lappend lines "Arrivals are rising edges, midway between early and late."
lappend lines ""
lappend lines "Insertion delay"
lappend lines [format "%-10s %-8s %6s %8s %8s %8s" Clock Sinks Count Least Mean Latest]
lappend lines {*}$delay_lines
lappend lines ""
lappend lines "Skew. Global is over flops and macro pins. Port offset is the"
lappend lines "largest distance of a port register from the mean flop arrival."
lappend lines [format "%-10s %8s %6s %8s %8s  %s" Clock Global Ports Spread Offset "Worst port register"]
lappend lines {*}$skew_lines
lappend lines "Mean arrival at the port registers: [join $port_means {, }]"
lappend lines ""
lappend lines "Tree. Levels count buffers from the port to the deepest sink. Slew"
lappend lines "is the worst at a sink clock pin, and then at any pin of the tree."
lappend lines [format "%-10s %7s %6s %6s %6s %8s %8s  %s" Clock Buffers Gates Levels Pins Sinks Tree "Worst tree pin"]
lappend lines {*}$tree_lines
lappend lines ""
lappend lines "Macro clock pins. Offset is against the mean flop arrival."
lappend lines [format "%-10s %-36s %-46s %8s %8s %8s" Clock Pin Driver Arrival Offset Slew]
lappend lines {*}$macro_lines

set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# The timer's own view of the worst pair
report_clock_skew
