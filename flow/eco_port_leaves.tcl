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

# Port registers of clk
source [file join [file dirname [info script]] port_registers.tcl]
set port_flops [port_registers]

proc leaf_of {pin} {
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  get_full_name [get_property $driver instance]
}

proc average {values} {
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

proc delay_leaf {leaf delay_master} {
  set buffer [insert_buffer -buffer_cell $delay_master -load_pins [get_pins $leaf/A] \
                -buffer_name clkbuf_port_delay -net_name clknet_port_delay]
  set_dont_touch $buffer
  [[[[ord::get_db_block] findInst [get_full_name $buffer]] findITerm Y] getNet] setSigType CLOCK
  get_full_name $buffer
}

# Release 1.6 judges each corner apart. With both corners loaded, the
# late arrival is the slow corner's and the early one the fast
# corner's, and their midpoint let leaves that were early at FF alone
# take a delay buffer that made them late at SS.
if {[env_var_or_empty CLK_PORT_LEAF_CORNERS] eq "each"} {
  set slow_arrivals {}
  set fast_arrivals {}
  dict for {name pin} $port_flops {
    dict lappend slow_arrivals [leaf_of $pin] [get_property $pin arrival_max_rise]
    dict lappend fast_arrivals [leaf_of $pin] [get_property $pin arrival_min_rise]
  }
  set slow_mean [average [concat {*}[dict values $slow_arrivals]]]
  set fast_mean [average [concat {*}[dict values $fast_arrivals]]]
  set sizes $::env(CLK_PORT_LEAF_SIZES)
  set near  $::env(CLK_PORT_LEAF_NEAR_PS)

  # A leaf more than the window early at both corners takes a delay
  # buffer. A leaf more than the near window off the mean on the same
  # side at both corners takes the next size of leaf buffer, down where
  # it is early and up where it is late.
  set delayed 0
  set resized 0
  dict for {leaf arrivals} $slow_arrivals {
    set slow [expr {[average $arrivals] - $slow_mean}]
    set fast [expr {[average [dict get $fast_arrivals $leaf]] - $fast_mean}]
    if {![string match clkbuf_* $leaf]} {
      continue
    }
    if {$slow < -$window && $fast < 0} {
      set buffer [delay_leaf $leaf $delay_master]
      puts [format "ECO clock leaf: %s delayed by %s, %d port registers at %+.1f ps SS, %+.1f ps FF from their mean" \
              $leaf $buffer [llength $arrivals] $slow $fast]
      incr delayed
    } elseif {abs($slow) > $near && $slow * $fast > 0} {
      set master [get_property [get_cells $leaf] ref_name]
      set index  [lsearch -exact $sizes $master]
      set next   [lindex $sizes [expr {$slow > 0 ? $index + 1 : $index - 1}]]
      if {$index < 0 || $next eq "" || ($slow < 0 && $index == 0)} {
        continue
      }
      replace_cell [get_cells $leaf] $next
      puts [format "ECO clock leaf: %s %s -> %s, %d port registers at %+.1f ps SS, %+.1f ps FF from their mean" \
              $leaf $master $next [llength $arrivals] $slow $fast]
      incr resized
    }
  }

  # A port register still more than the near window off the mean, on the
  # same side at both corners, moves to the leaf of its branch within
  # reach that brings it nearest the mean at SS
  set reach [expr {$::env(CLK_PORT_LEAF_REACH_UM) * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  set moved 0
  dict for {name pin} $port_flops {
    set slow [expr {[get_property $pin arrival_max_rise] - $slow_mean}]
    set fast [expr {[get_property $pin arrival_min_rise] - $fast_mean}]
    set leaf [leaf_of $pin]
    if {abs($slow) <= $near || $slow * $fast <= 0 || ![regexp {^clkbuf_leaf_[0-9]+_(.*)$} $leaf -> branch]} {
      continue
    }
    lassign [[[ord::get_db_block] findInst $name] getLocation] x y
    set own  [get_property [get_pins $leaf/Y] arrival_max_rise]
    set best ""
    set best_offset $slow
    foreach other [get_cells -quiet clkbuf_leaf_*_$branch] {
      set other_name [get_full_name $other]
      if {![regexp "^clkbuf_leaf_\[0-9\]+_[string map {* \\*} $branch]\$" $other_name]} {
        continue
      }
      lassign [[[ord::get_db_block] findInst $other_name] getLocation] other_x other_y
      if {abs($other_x - $x) + abs($other_y - $y) > $reach} {
        continue
      }
      set offset [expr {$slow + [get_property [get_pins $other_name/Y] arrival_max_rise] - $own}]
      if {abs($offset) < abs($best_offset) - $near} {
        set best $other_name
        set best_offset $offset
      }
    }
    if {$best eq ""} {
      continue
    }
    set clock_iterm [[[ord::get_db_block] findInst $name] findITerm [get_property $pin lib_pin_name]]
    $clock_iterm disconnect
    $clock_iterm connect [[[[ord::get_db_block] findInst $best] findITerm Y] getNet]
    puts [format "ECO clock leaf: %s moved from %s to %s, %+.1f ps SS, %+.1f ps FF from the mean, %+.1f ps SS after" \
            $name $leaf $best $slow $fast $best_offset]
    incr moved
  }

  puts [format "ECO clock leaves: %d of %d delayed, %d resized, %d port registers moved, mean %.1f ps SS, %.1f ps FF" \
          $delayed [dict size $slow_arrivals] $resized $moved $slow_mean $fast_mean]
  return
}

# Arrival by leaf buffer
set total 0.0
set leaf_arrivals {}
dict for {name pin} $port_flops {
  set arrival [clock_arrival $pin]
  set total [expr {$total + $arrival}]
  dict lappend leaf_arrivals [leaf_of $pin] $arrival
}
set mean [expr {$total / [dict size $port_flops]}]

set delayed 0
dict for {leaf arrivals} $leaf_arrivals {
  set leaf_mean [average $arrivals]
  if {$leaf_mean >= $mean - $window || ![string match clkbuf_* $leaf]} {
    continue
  }
  set buffer [delay_leaf $leaf $delay_master]
  puts [format "ECO clock leaf: %s delayed by %s, %d port registers at %+.1f ps from their mean" \
          $leaf $buffer [llength $arrivals] [expr {$leaf_mean - $mean}]]
  incr delayed
}
puts [format "ECO clock leaves: %d of %d delayed, port registers' mean %.1f ps" \
        $delayed [dict size $leaf_arrivals] $mean]
