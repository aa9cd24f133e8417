# ----------------------------------------------------------------------
# joint_inputs_paths.tcl    Group worst paths under laypnr's joint-input delay
# ----------------------------------------------------------------------

set joint      $::env(JOINT_INPUTS)
set other      [expr {1 - $joint}]
set paths_file $::env(REPORT_FILE)

# ======================================================================
# Timer settings and groups
# ======================================================================

# The group script would read the grade's timer settings again through
# TIMER_TCL and turn the delay off, so they are read here first and the
# setting of this session follows them. Its REPORT_FILE takes the group
# table, and without PATHS_FILE it writes no breakdown of its own.
if {[info exists ::env(TIMER_TCL)]} {
  source $::env(TIMER_TCL)
  unset ::env(TIMER_TCL)
}
set_joint_inputs $joint
set ::env(REPORT_FILE) $::env(GROUPS_FILE)
unset -nocomplain ::env(PATHS_FILE)

source scripts/path_groups.tcl

if {$::sta_joint_inputs != $joint} {
  puts "FAIL joint inputs are $::sta_joint_inputs after the group search, not $joint"
  exit 1
}

# ======================================================================
# Worst setup path of each group
# ======================================================================

set report_options {-path_delay max -format full_clock_expanded -fields {input_pin slew} -digits 3}
set pin_row {^\s*-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+([v^])\s+(\S+)\s+\((\S+)\)\s*$}

set group_worst [dict create]
dict for {key value} $worst {
  lassign $key check name endpoint
  if {$check eq "setup" && (![dict exists $group_worst $name] ||
                            [lindex $value 1] < [lindex [dict get $worst [dict get $group_worst $name]] 1])} {
    dict set group_worst $name $key
  }
}

set chosen  [dict create]
set through [dict create]
foreach name [dict keys $groups] {
  set key [dict get $group_worst $name]
  set endpoint [lindex $key 2]
  set startpoint [lindex [dict get $worst $key] 0]
  set start_port [llength [get_ports -quiet $startpoint]]
  if {$start_port} {
    set selection [list -from [get_ports $startpoint]]
  } else {
    set selection [list -through [get_pins $startpoint]]
  }
  set end_object [concat [get_pins -quiet $endpoint] [get_ports -quiet $endpoint]]
  with_output_to_variable text [list report_checks {*}$report_options {*}$selection -to $end_object]
  dict set chosen $name $text

  # Every pin of the data path with its edge, so that the other setting
  # times this path and not its own worst
  set pins {}
  set started 0
  foreach line [split $text \n] {
    if {![regexp $pin_row $line -> edge pin]} {
      continue
    }
    if {$pin eq $startpoint} {
      set started 1
    }
    if {$started} {
      lappend pins $edge $pin
    }
    if {$started && $pin eq $endpoint} {
      break
    }
  }
  if {[llength $pins] < 4 || [lindex $pins end] ne $endpoint} {
    puts "FAIL group $name: no data path from $startpoint to $endpoint in the path report"
    puts $text
    exit 1
  }

  set options {}
  foreach {edge pin} $pins {
    set direction [expr {$edge eq "^" ? "rise" : "fall"}]
    if {$pin eq $startpoint && $start_port} {
      lappend options -${direction}_from [get_ports $pin]
    } elseif {$pin eq $endpoint} {
      lappend options -${direction}_to $end_object
    } else {
      lappend options -${direction}_through [get_pins $pin]
    }
  }
  dict set through $name $options
}

# Same paths with the other setting
set_joint_inputs $other
set retimed [dict create]
foreach name [dict keys $groups] {
  with_output_to_variable text [list report_checks {*}$report_options {*}[dict get $through $name]]
  if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
    puts "FAIL group $name: the path is not timed with joint inputs $other"
    exit 1
  }
  dict set retimed $name $text
}

# ======================================================================
# Cells that see inputs switch together
# ======================================================================

# Nets behind an input pin, each with the fewest logic cells on the way
# back, up to limit. Buffers and inverters count as none, since the
# layout tool's repair splits one signal into copies through them.
proc nets_behind {pin limit} {
  set found [dict create]
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return $found
  }
  set queue [list [list $net 0]]
  while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net level
    set net_name [get_full_name $net]
    if {[dict exists $found $net_name] && [dict get $found $net_name] <= $level} {
      continue
    }
    dict set found $net_name $level
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    if {[get_property [get_lib_cells -of_objects $cell] is_sequential]} {
      continue
    }
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    set next [expr {[llength $inputs] == 1 ? $level : $level + 1}]
    if {$next > $limit} {
      continue
    }
    foreach input $inputs {
      set input_net [get_nets -quiet -of_objects $input]
      if {$input_net ne ""} {
        lappend queue [list $input_net $next]
      }
    }
  }
  return $found
}

# Other inputs of the cell that share a net with the arc's input, each
# with the nearest such net and the logic cells from it to either pin
proc partners {cell from} {
  set behind_arc [nets_behind [get_pins $cell/$from] 2]
  set found {}
  foreach pin [get_pins -of_objects [get_cells $cell] -filter "direction == input"] {
    set pin_name [get_property $pin lib_pin_name]
    if {$pin_name eq $from} {
      continue
    }
    set behind_pin [nets_behind $pin 2]
    set nearest {}
    dict for {net level} $behind_arc {
      if {[dict exists $behind_pin $net]} {
        set candidate [list [expr {$level + [dict get $behind_pin $net]}] $net $level [dict get $behind_pin $net]]
        if {$nearest eq "" || [lindex $candidate 0] < [lindex $nearest 0]} {
          set nearest $candidate
        }
      }
    }
    if {$nearest ne ""} {
      lappend found "$pin_name [join [lrange $nearest 1 3]]"
    }
  }
  return [join $found ,]
}

# The layout tool's report of an arc names the delay it adds for inputs
# that switch together, but not the inputs
set_joint_inputs 1
set notes [dict create]
set group_notes [dict create]
foreach name [dict keys $groups] {
  set flagged {}
  set previous {}
  foreach line [split [dict get $chosen $name] \n] {
    if {![regexp $pin_row $line -> edge pin master]} {
      continue
    }
    set instance [file dirname $pin]
    if {$previous ne "" && [file dirname $previous] eq $instance && $instance ne "."} {
      set arc [list $previous $pin]
      if {![dict exists $notes $arc]} {
        with_output_to_variable text [list report_dcalc -from [get_pins $previous] -to [get_pins $pin] -max -digits 3]
        if {[string match "*Inputs that switch together*" $text]} {
          set from [file tail $previous]
          dict set notes $arc [list $instance $master $from [file tail $pin] [partners $instance $from]]
        } else {
          dict set notes $arc {}
        }
      }
      if {[dict get $notes $arc] ne "" && $arc ni $flagged} {
        lappend flagged $arc
      }
    }
    set previous $pin
  }
  dict set group_notes $name $flagged
}

# ======================================================================
# Report
# ======================================================================

set lines {}
lappend lines "# mode $mode, corner $corner, paths chosen with joint inputs $joint"
lappend lines "# layout [file tail $layout], parasitics $::env(SPEF_FILE)"
foreach name [dict keys $groups] {
  lappend lines "Group: $name"
  lappend lines "Joint inputs: $joint"
  lappend lines {*}[split [string trimright [dict get $chosen $name]] \n]
  lappend lines "Joint inputs: $other"
  lappend lines {*}[split [string trimright [dict get $retimed $name]] \n]
  foreach arc [dict get $group_notes $name] {
    lappend lines "Switch together:\t[join [dict get $notes $arc] \t]"
  }
}

set channel [open $paths_file w]
puts $channel [join $lines \n]
close $channel
puts "Joint input paths: [dict size $groups] groups, chosen with joint inputs $joint, $mode $corner"
