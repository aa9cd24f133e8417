# ----------------------------------------------------------------------
# eco_common.tcl    Timing, checks and nets shared by the ECO stages
# ----------------------------------------------------------------------

# The one extraction serves both corners
proc read_parasitics {file} {
  foreach corner {slow fast} {
    read_spef -corner $corner $file
  }
}

# The ring node's own paths and the whole block
proc report_ring_slack {label stage} {
  set ring [get_pins -of_objects [get_cells -quiet u_ring_node.*]]
  puts [format "%s %s: setup %.1f ps, hold %.1f ps, ring node setup %.1f ps, hold %.1f ps" $label $stage \
    [worst_slack -max] [worst_slack -min] \
    [get_property [lindex [find_timing_paths -through $ring -path_delay max] 0] slack] \
    [get_property [lindex [find_timing_paths -through $ring -path_delay min] 0] slack]]
}

# Each register that changes must hold the net that the routed netlist
# gave the change script
proc check_reconnect {label changes} {
  global block
  foreach change $changes {
    lassign $change name pin net old_net
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      utl::error FLW 920 "$label: register $name is not in the database"
    }
    set current [[$inst findITerm $pin] getNet]
    if {$current eq "NULL" || [$current getName] ne $old_net} {
      utl::error FLW 921 "$label: $name/$pin is not on net $old_net"
    }
  }
}

# A net of the change, noted as touched
proc find_or_create_net {name} {
  global block touched
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
  }
  dict set touched $name 1
  return $net
}
