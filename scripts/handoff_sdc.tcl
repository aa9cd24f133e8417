# ----------------------------------------------------------------------
# handoff_sdc.tcl    Mode constraints resolved on the signed-off layout
# ----------------------------------------------------------------------

set corner   $::env(CORNER)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM
set mode_sdc [file normalize $::env(MODE_SDC)]
set helper   /opt/signoff/sdc.tcl

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

namespace eval handoff {
  variable mode_sdc $::mode_sdc
  variable calls    {}
  variable arrival  {}
  variable corners  {}
}

# ======================================================================
# Object names
# ======================================================================

# Ports of a bus are written as NAME[*] where every bit is meant
proc handoff::port_names {ports} {
  set names [lsort -dictionary -unique [lmap port $ports { get_full_name $port }]]
  set bits {}
  set single {}
  foreach name $names {
    if {[regexp {^(.+)\[[0-9]+\]$} $name -> base]} {
      dict lappend bits $base $name
    } else {
      lappend single $name
    }
  }
  dict for {base members} $bits {
    if {[llength $members] == [llength [get_ports -quiet "$base\[*\]"]]} {
      lappend single "$base\[*\]"
    } else {
      lappend single {*}$members
    }
  }
  return [lsort -dictionary $single]
}

# A word that holds timer objects becomes a query by their names
proc handoff::word {word} {
  if {[llength $word] == 0 || ![regexp {^_[0-9a-f]+_p_(\w+)$} [lindex $word 0] -> kind]} {
    return [expr {[string is double -strict $word] || [regexp {^-\w+$} $word] ? $word : [list $word]}]
  }
  foreach object $word {
    if {![regexp "^_\[0-9a-f\]+_p_${kind}\$" $object]} {
      fail "mixed objects in one argument: $word"
    }
  }
  switch $kind {
    Port        { set names [port_names $word]; set query get_ports }
    Pin         { set names [lmap object $word { get_full_name $object }]; set query get_pins }
    Instance    { set names [lmap object $word { get_full_name $object }]; set query get_cells }
    Net         { set names [lmap object $word { get_full_name $object }]; set query get_nets }
    Clock       { set names [lmap object $word { get_name $object }]; set query get_clocks }
    LibertyCell { set names [lmap object $word { string cat */ [get_name $object] }]; set query get_lib_cells }
    default     { fail "no query for objects of kind $kind" }
  }
  set names [lsort -dictionary -unique $names]
  foreach name $names {
    if {[regexp {[\s{}\\]} $name]} {
      fail "$name can't be written in braces"
    }
  }
  if {[llength $names] == 1} {
    return "\[$query [list [lindex $names 0]]\]"
  }
  if {[string length [join $names]] > 60} {
    return "\[$query {\n  [join $names "\n  "]\n}\]"
  }
  return "\[$query {[join $names]}\]"
}

# ======================================================================
# Commands of the mode's SDC
# ======================================================================

# Each command that the SDC calls itself is recorded with its line and
# its arguments as the timer got them. Calls from the helper are not.
proc handoff::record {command frame arguments} {
  variable mode_sdc
  variable calls
  if {![dict exists $frame file] || [file normalize [dict get $frame file]] ne $mode_sdc} {
    return
  }
  set line [dict get $frame line]

  if {$command in {set_input_delay set_output_delay}} {
    set reference [lsearch -exact $arguments -reference_pin]
    if {$reference >= 0} {
      set at [lsearch -exact $arguments -clock]
      if {$at < 0} {
        fail "$command with a reference pin and no clock, line $line"
      }
      set clock [lindex $arguments $at+1]
      if {[regexp {^_[0-9a-f]+_p_Clock$} $clock]} {
        set clock [get_name $clock]
      }
      set pin   [get_full_name [lindex $arguments $reference+1]]
      set arguments [lreplace $arguments $reference $reference+1]
      lappend calls [list $line $command $arguments $clock $pin]
      return
    }
  }
  lappend calls [list $line $command $arguments {} {}]
}

# The real command is renamed, and its name, in the global namespace
# and where it was defined, calls the recorder first
proc handoff::wrap {command} {
  set origin [namespace origin ::$command]
  set real   ::handoff::real_$command
  rename $origin $real
  if {$origin ne "::$command" && [info commands ::$command] ne ""} {
    rename ::$command {}
  }
  proc ::$command {args} [format {
    ::handoff::record %s [info frame -1] $args
    uplevel 1 [list %s {*}$args]
  } $command $real]
  if {$origin ne "::$command"} {
    interp alias {} $origin {} ::$command
  }
}

set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
  set_propagated_clock set_clock_groups set_clock_sense set_sense set_case_analysis set_logic_zero
  set_logic_one set_driving_cell set_drive set_input_transition set_load set_timing_derate
  set_operating_conditions set_input_delay set_output_delay set_max_delay set_min_delay set_false_path
  set_multicycle_path set_disable_timing set_max_transition set_max_capacitance set_max_fanout group_path
}
foreach command $sdc_commands {
  handoff::wrap $command
}

# ======================================================================
# Layout, parasitics and constraints of this corner
# ======================================================================

source flow/corner_libraries.tcl
read_db $::env(ODB_FILE)
read_spef $::env(SPEF_FILE)

# The helper asks the timer for arrivals, and the timer keeps the net
# models it built for that, so the parasitics are read again after it
set ::clock_tree_built 1
source $mode_sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
read_spef $::env(SPEF_FILE)

# ======================================================================
# Arrival at the reference registers
# ======================================================================

# Early and late arrival of the rising edge, derates included, as the
# timer counts them for a port delay with this reference pin
proc handoff::rising_arrival {clock pin} {
  with_output_to_variable text { report_arrival -digits 6 [get_pins $pin] }
  foreach line [split $text \n] {
    if {[string match "($clock ^) r *" [string trim $line]]
        && [scan [lindex [string trim $line] 3] {%f:%f} early late] == 2} {
      return [list $early $late]
    }
  }
  fail "no rising arrival of $clock at $pin"
}

foreach call $handoff::calls {
  lassign $call line command arguments clock pin
  if {$clock eq ""} {
    continue
  }
  if {[dict exists $handoff::arrival $clock]} {
    if {[dict get $handoff::arrival $clock pin] ne $pin} {
      fail "$clock has two reference pins, [dict get $handoff::arrival $clock pin] and $pin"
    }
    continue
  }
  lassign [handoff::rising_arrival $clock $pin] early late
  if {$early > $late} {
    fail "$clock arrives early at $early and late at $late ps at $pin"
  }
  dict set handoff::arrival $clock [dict create pin $pin early $early late $late]
  puts [format "Arrival %-3s %-9s %9.3f %9.3f ps at %s" $corner $clock $early $late $pin]
}

set out [open $::env(ARRIVAL_FILE) w]
dict for {clock figures} $handoff::arrival {
  puts $out [list dict set ::handoff::corners $corner $clock $figures]
}
close $out

if {![info exists ::env(SDC_FILE)]} {
  exit 0
}

# ======================================================================
# Resolved commands
# ======================================================================

foreach file $::env(ARRIVAL_FILES) {
  source $file
}
set corners [dict keys $handoff::corners]
foreach other $corners {
  if {[lsort [dict keys [dict get $handoff::corners $other]]] ne [lsort [dict keys $handoff::arrival]]} {
    fail "the reference clocks of $other differ from those of $corner"
  }
}

# A port delay with a reference pin counts from that pin's arrival on
# the side of the check, late for setup and early for hold, at inputs
# and outputs alike
proc handoff::port_delay {command arguments clock} {
  set flags {}
  set values {}
  for {set at 0} {$at < [llength $arguments]} {incr at} {
    set argument [lindex $arguments $at]
    if {$argument eq "-clock"} {
      incr at
      continue
    }
    if {$argument eq "-clock_fall"} {
      fail "$command counts from the falling edge of $clock, which is not resolved"
    }
    if {[regexp {^-[a-z_]+$} $argument]} {
      lappend flags $argument
    } else {
      lappend values $argument
    }
  }
  lassign $values delay ports
  set sides {}
  foreach side {-max -min} {
    set at [lsearch -exact $flags $side]
    if {$at >= 0} {
      lappend sides $side
      set flags [lreplace $flags $at $at]
    }
  }
  if {![llength $sides]} {
    set sides {-max -min}
  }
  set lines {}
  foreach side $sides {
    if {$command eq "set_input_delay"} {
      set sum [expr {$side eq "-max" ? "+ \$${clock}_late" : "+ \$${clock}_early"}]
    } else {
      set sum [expr {$side eq "-max" ? "- \$${clock}_late" : "- \$${clock}_early"}]
    }
    lappend lines [join [list [format %-16s $command] -clock $clock {*}$flags $side \
                           "\[expr {$delay $sum}\]" [word $ports]]]
  }
  return $lines
}

proc handoff::resolve {command arguments clock} {
  if {$clock ne ""} {
    return [port_delay $command $arguments $clock]
  }
  return [list [join [concat [list [format %-16s $command]] [lmap argument $arguments { word $argument }]]]]
}

proc handoff::arrival_section {name} {
  set corners [dict keys $::handoff::corners]
  set lines [list \
    "# ======================================================================" \
    "# Clock arrival at the reference registers" \
    "# ======================================================================" \
    "" \
    "# Port delays count from each clock's arrival at the register nearest" \
    "# the mean of its tree, as measured on the signed-off layout and its" \
    "# extraction in one session a corner (ps, derates included). Input" \
    "# delays add, and output delays take off, the late arrival for setup" \
    "# and the early one for hold. The variable corner selects the figures." \
    "if {!\[info exists ::corner\] || \$::corner ni {$corners}} \{" \
    "  error \"$name: set corner to one of $corners\"" \
    "\}" \
    "" \
    "switch \$::corner \{"]
  dict for {corner clocks} $::handoff::corners {
    lappend lines "  $corner \{"
    dict for {clock figures} $clocks {
      lappend lines "    # $clock at [dict get $figures pin]"
    }
    dict for {clock figures} $clocks {
      lappend lines [format "    set %-16s %9.3f" ${clock}_early [dict get $figures early]]
      lappend lines [format "    set %-16s %9.3f" ${clock}_late [dict get $figures late]]
    }
    lappend lines "  \}"
  }
  lappend lines "\}"
  return $lines
}

# ======================================================================
# Hand-off file
# ======================================================================

# The source is copied line by line, with its comments, and each
# command is replaced by what the timer got from it
set name   [file tail $::env(SDC_FILE)]
set source [open $mode_sdc]
set text   [split [read $source] \n]
close $source
if {[lindex $text end] eq ""} {
  set text [lrange $text 0 end-1]
}

# A variable may hold objects, numbers or the helper's words, all of
# which reach the commands that use it
set queries {
  get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
  all_registers at_mean_arrival mean_clock_arrival expr list concat
}

set lines  {}
set rules  0
set buffer ""
set first  0
set dropped 0
for {set number 1} {$number <= [llength $text]} {incr number} {
  set line [lindex $text $number-1]
  if {$buffer eq ""} {
    set trimmed [string trim $line]
    if {$trimmed eq "" || [string index $trimmed 0] eq "#"} {
      if {$trimmed eq "" && $dropped && [llength $lines] && [string match "#*" [lindex $lines end]]
          && ![string match "# ====*" [lindex $lines end]]} {
        continue
      }
      set dropped 0
      lappend lines $line
      if {[regexp {^# -{20,}$} $trimmed] && [incr rules] == 2} {
        lappend lines "" \
          "# Written by scripts/handoff_sdc.tcl from [file tail $mode_sdc] and" \
          "# [file tail $::env(ODB_FILE)]. The helper's values are resolved, and no file is read."
      }
      continue
    }
    set first $number
  }
  append buffer $line \n
  if {![info complete $buffer]} {
    continue
  }

  set chunk  $buffer
  set words  [regexp -inline -all {\S+} $chunk]
  set buffer ""
  set dropped 0
  set found  0
  foreach call $handoff::calls {
    lassign $call called command arguments clock
    if {$called >= $first && $called <= $number} {
      lappend lines {*}[handoff::resolve $command $arguments $clock]
      incr found
    }
  }
  if {$found} {
    continue
  }

  # Only the helper may be read, since commands of any other file would
  # be lost. The clock arrivals take its place.
  if {[lindex $words 0] eq "source"} {
    if {[lindex $words end] ne $helper} {
      fail "[file tail $mode_sdc]:$first: reads [lindex $words end], which is not resolved"
    }
    if {[dict size $handoff::arrival]} {
      lappend lines {*}[handoff::arrival_section $name]
    } else {
      set dropped 1
    }
  } elseif {[lindex $words 0] in {set if}} {
    regsub -all {\{[^{}]*\}} $chunk {} bare
    foreach {- inner} [regexp -all -inline {\[\s*([^\s\]]+)} $bare] {
      if {$inner ni $queries} {
        fail "[file tail $mode_sdc]:$first: $inner in a variable is not resolved"
      }
    }
    set dropped 1
  } else {
    fail "[file tail $mode_sdc]:$first: [lindex $words 0] left no command to resolve"
  }
}
if {$buffer ne ""} {
  fail "[file tail $mode_sdc]: incomplete command from line $first"
}

# Blank lines left by dropped commands
set tidy {}
foreach line $lines {
  if {$line eq "" && [llength $tidy] && [lindex $tidy end] eq ""} {
    continue
  }
  lappend tidy $line
}
while {[lindex $tidy end] eq ""} {
  set tidy [lrange $tidy 0 end-1]
}

lappend tidy "" \
  "# ======================================================================" \
  "# Analysis of the built tree" \
  "# ======================================================================" \
  "" \
  "# Sign-off also checks recovery, removal and clock gating, which are" \
  "# settings of the timer and not of this file" \
  "set_propagated_clock [handoff::word [all_clocks]]" \
  "set_operating_conditions -analysis_type on_chip_variation"

set out [open $::env(SDC_FILE) w]
puts $out [join $tidy \n]
close $out
puts "Wrote $::env(SDC_FILE): [llength $handoff::calls] commands, corners $corners"
