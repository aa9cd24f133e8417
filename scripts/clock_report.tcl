# ----------------------------------------------------------------------
# clock_report.tcl    Clock insertion delay and skew at one corner
# ----------------------------------------------------------------------

set corner  $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

source flow/corner_libraries.tcl
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

set ::clock_tree_built 1
source constraints/corregidor_mhe_func.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF_FILE)

# ======================================================================
# Arrivals
# ======================================================================

# Rising arrivals in ps at a list of pins, as {min mean max worst-slew}
proc figures {pins} {
  set arrivals {}
  set slew 0.0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      puts "ERROR: no clock arrives at [get_full_name $pin]"
      exit 1
    }
    lappend arrivals $arrival
    set slew [expr {max($slew, [get_property $pin slew_max_rise])}]
  }
  set sorted [lsort -real $arrivals]
  set sum 0.0
  foreach arrival $arrivals {
    set sum [expr {$sum + $arrival}]
  }
  list [lindex $sorted 0] [expr {$sum / [llength $arrivals]}] [lindex $sorted end] $slew
}

# Clock pins of the macros that the clock reaches
proc memory_pins {clock} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![$inst isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set pin [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
      if {$pin eq "NULL" || ![get_property $pin is_clock]} {
        continue
      }
      if {$clock in [lmap item [get_property $pin clocks] {get_name $item}]} {
        lappend found $pin
      }
    }
  }
  return $found
}

set lines {}
lappend lines "Clock arrivals at corner $corner (rising edge, ps)"
lappend lines "Layout: [file tail $::env(ODB_FILE)]"
lappend lines ""
lappend lines [format "%-10s %-38s %6s %8s %8s %8s %8s %9s" Clock Sinks Count Least Mean Latest Spread "Slew max"]

foreach clock {clk ring_clk} {
  set memories [memory_pins $clock]
  set memory_names [lmap pin $memories {get_full_name $pin}]
  set registers {}
  foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
    if {[get_full_name $pin] ni $memory_names} {
      lappend registers $pin
    }
  }
  if {[llength $registers] == 0} {
    puts "ERROR: clock $clock reaches no register"
    exit 1
  }
  lassign [figures $registers] least mean latest slew
  lappend lines [format "%-10s %-38s %6d %8.1f %8.1f %8.1f %8.1f %9.1f" $clock "registers" \
    [llength $registers] $least $mean $latest [expr {$latest - $least}] $slew]
  set register_mean $mean

  foreach pin $memories {
    lassign [figures [list $pin]] arrival - - slew
    lappend lines [format "%-10s %-38s %6d %8.1f %8s %8s %8.1f %9.1f" $clock [get_full_name $pin] 1 \
      $arrival "" "" [expr {$arrival - $register_mean}] $slew]
  }
}
lappend lines ""
lappend lines "Spread is latest less least arrival at the registers. For a macro pin"
lappend lines "it is the pin's arrival less the mean arrival at the registers."

set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

# The timer's own view of the worst pair
report_clock_skew
