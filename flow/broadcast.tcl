# ----------------------------------------------------------------------
# broadcast.tcl    CONFIG broadcast ECO on the recovered database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 8_recover.odb 8_recover.sdc

set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]

source $::env(BROADCAST_CHANGES)
source [file join [file dirname [info script]] eco_common.tcl]

# ======================================================================
# Timing before
# ======================================================================

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_parasitics $results/8_recover.spef
report_ring_slack Broadcast before

# ======================================================================
# Query of the ring node
# ======================================================================

# Each removed cell must be there as well
check_reconnect broadcast $eco_reconnect
foreach name $eco_removed {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 922 "broadcast: cell $name is not in the database"
  }
}
puts "Broadcast registers: [llength $eco_reconnect] of [llength [get_cells u_ring_node.*]] ring node registers"

global_route -start_incremental

# ======================================================================
# Netlist changes
# ======================================================================

set touched {}

# New cells
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error FLW 923 "broadcast: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin net_name
    [$inst findITerm $pin] connect [find_or_create_net $net_name]
  }
  lappend new_cells $inst
}

# Registers onto their new next state
foreach change $eco_reconnect {
  lassign $change name pin net old_net
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_or_create_net $net]
  dict set touched $old_net 1
}

# Cells left without loads lose their signal pins now and their place
# after routing
foreach name $eco_removed {
  set inst [$block findInst $name]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set touched [$net getName] 1
      $iterm disconnect
    }
  }
}
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset touched $name
    odb::dbNet_destroy $net
  }
}

# ======================================================================
# Placement
# ======================================================================

# Fill and decap cells by row
set fill_runs [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match FILLER* $master_name] && ![string match DECAP* $master_name]} {
    continue
  }
  lassign [$inst getLocation] x y
  dict lappend fill_runs $y [list $x [expr {$x + [[$inst getMaster] getWidth]}] $inst]
}

set row_orient [dict create]
foreach row [$block getRows] {
  dict set row_orient [lindex [$row getOrigin] 1] [$row getOrient]
}
set site_width  [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Stretches of abutting fill in a row
proc fill_spans {cells} {
  set spans {}
  foreach cell [lsort -integer -index 0 $cells] {
    lassign $cell x0 x1
    if {[llength $spans] > 0 && [lindex $spans end 1] == $x0} {
      lset spans end 1 $x1
    } else {
      lappend spans [list $x0 $x1]
    }
  }
  return $spans
}

proc covered {spans x0 x1} {
  foreach span $spans {
    if {[lindex $span 0] <= $x0 && [lindex $span 1] >= $x1} {
      return 1
    }
  }
  return 0
}

set spans [dict create]
dict for {y cells} $fill_runs {
  dict set spans $y [fill_spans $cells]
}

# The centre of the cells that a new cell connects to
proc target_of {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} {
        continue
      }
      lassign [$other_inst getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] \
               [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Each new cell takes the nearest stretch of fill that is wide enough,
# with two free sites on either side and fill in the rows above and
# below, so that the router reaches its pins without moving the
# neighbours' wires. The fill cells under it go, and fill closes the
# rest of the stretch, so no other cell moves.
set removed_fill 0
set margin [expr {2 * $site_width}]
foreach inst $new_cells {
  set width [expr {[[$inst getMaster] getWidth] + 2 * $margin}]
  lassign [target_of $inst] target_x target_y
  set best {}
  dict for {y row_spans} $spans {
    set dy [expr {abs($y - $target_y)}]
    if {$dy > 20 * $dbu || ![dict exists $spans [expr {$y - $row_height}]] \
        || ![dict exists $spans [expr {$y + $row_height}]]} {
      continue
    }
    foreach span $row_spans {
      lassign $span start end
      if {$end - $start < $width} {
        continue
      }
      set x [expr {max($start, min($target_x, $end - $width))}]
      set x [expr {$start + (($x - $start) / $site_width) * $site_width}]
      if {![covered [dict get $spans [expr {$y - $row_height}]] $x [expr {$x + $width}]] \
          || ![covered [dict get $spans [expr {$y + $row_height}]] $x [expr {$x + $width}]]} {
        continue
      }
      set cost [expr {abs($x - $target_x) + $dy}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $x $y]
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 924 "broadcast: no room beside [$inst getName]"
  }
  lassign $best cost x y
  set kept {}
  foreach cell [dict get $fill_runs $y] {
    lassign $cell x0 x1 fill
    if {$x1 > $x && $x0 < $x + $width} {
      odb::dbInst_destroy $fill
      incr removed_fill
    } else {
      lappend kept $cell
    }
  }
  dict set fill_runs $y $kept
  dict set spans $y [fill_spans $kept]
  set x [expr {$x + $margin}]
  $inst setOrient [dict get $row_orient $y]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts [format "Broadcast cell %s %s at %.3f %.3f um" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}
puts "Broadcast fill cells taken out: $removed_fill"
global_connect
check_placement -verbose

# ======================================================================
# Routing
# ======================================================================

# Only the nets whose pins changed are routed again
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Broadcast nets routed again: [dict size $touched]"
puts "Broadcast nets: [lsort [dict keys $touched]]"

global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_broadcast.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/9_broadcast_drc.rpt -verbose 1]
detailed_route {*}$route_args
check_antennas -report_file $::env(REPORTS_DIR)/9_broadcast_antennas.log

foreach name $eco_removed {
  odb::dbInst_destroy [$block findInst $name]
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ======================================================================
# Results
# ======================================================================

write_db $results/9_broadcast.odb
write_sdc -no_timestamp $results/9_broadcast.sdc
write_verilog -remove_cells [find_physical_only_masters] $results/9_broadcast.v

foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/9_broadcast.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/9_broadcast.spef
read_parasitics $results/9_broadcast.spef
report_ring_slack Broadcast after
