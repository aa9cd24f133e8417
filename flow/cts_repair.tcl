# ----------------------------------------------------------------------
# cts_repair.tcl    SRAM clocks onto the tree, constraints, repair
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# ======================================================================
# Macro clock pins
# ======================================================================

# The clock port that drives a net through tree buffers alone; empty
# behind a clock gate
proc tree_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Leaf nets of the ungated register trees, with their buffer and port
set leaves {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {[dict exists $leaves [$net getName]]} {
    continue
  }
  set port [tree_port $net]
  if {$port eq ""} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set leaves [$net getName] [list [$iterm getInst] $port]
    }
  }
}

# Each macro gets a leaf buffer of its own beside its clock pins, fed
# from the input net of the nearest register leaf buffer of its clock.
# The macro then clocks with the flops, and no long leaf wire delays it
# against its 50 ps hold time. A macro clock pin loads 25 fF, and a
# register file has two of them, which a BUFx4 drove at 95 ps of slew
# (TT), so the buffer is a BUFx12.
set db          [ord::get_db]
set leaf_master [$db findMaster BUFx12_ASAP7_75t_R]
set memory_pins {}
set memory_feeds {}
foreach entry $::memory_clock_pins {
  lassign $entry inst_name pin port
  dict lappend memory_pins $inst_name [list $pin $port]
}

dict for {inst_name pins} $memory_pins {
  set macro [$block findInst $inst_name]
  set port  [lindex $pins 0 1]
  set box   [[$macro findITerm [lindex $pins 0 0]] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set best "NULL"
  set best_distance 1e30
  dict for {net_name leaf} $leaves {
    lassign $leaf buffer leaf_port
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$leaf_port eq $port && $distance < $best_distance} {
      set best [$buffer findITerm A]
      set best_distance $distance
    }
  }
  if {$best eq "NULL"} {
    utl::error FLW 905 "no leaf of the $port tree for $inst_name"
  }

  # Outside the halo on the pin side; detailed placement legalizes it
  set outside [expr {3 * [$block getDbUnitsPerMicron]}]
  set macro_box [$macro getBBox]
  if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
    set buffer_x [expr {[$macro_box xMin] - $outside}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + $outside}]
  }

  regsub -all {[^A-Za-z0-9_]} $inst_name _ tag
  set buffer [odb::dbInst_create $block $leaf_master "clkbuf_memory_$tag"]
  set net    [odb::dbNet_create $block "clknet_memory_$tag"]
  $net setSigType CLOCK
  $buffer setLocation $buffer_x $pin_y
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect [$best getNet]
  [$buffer findITerm Y] connect $net
  foreach entry $pins {
    [$macro findITerm [lindex $entry 0]] connect $net
  }
  puts "Clock tree: $inst_name on [$net getName], from [[$best getNet] getName]"
  lappend memory_feeds [$best getNet]
}
global_connect

# The net that feeds a macro's buffer was sized by the tree builder
# without it. Where CLK_MEMORY_FEED_BUFFER is set, a weaker driver of
# such a net takes that cell, since the grade's power base had a BUFx4
# that then drove 97 um and put 55 digest input registers 48 ps late.
set feed_name [env_var_or_empty CLK_MEMORY_FEED_BUFFER]
if {$feed_name ne ""} {
  set feed_master [$db findMaster $feed_name]
  foreach net [lsort -unique $memory_feeds] {
    set driver [[$net getFirstOutput] getInst]
    set master [[$driver getMaster] getName]
    if {[string match BUFx* $master] && ![regexp {^BUFx(16|24)} $master]} {
      puts "Clock tree: [$driver getName] $master -> $feed_name, it feeds a macro's buffer"
      $driver swapMaster $feed_master
    }
  }
}

# ======================================================================
# Constraints and repair
# ======================================================================

# Port budgets count from the mean arrival of the built tree
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

report_clock_skew
report_worst_slack -max
report_worst_slack -min
