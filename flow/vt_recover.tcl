# ----------------------------------------------------------------------
# vt_recover.tcl    Leakage recovery by Vt swaps after the ECO
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_eco.odb 7_eco.sdc

set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]
set margin  $::env(RECOVER_SETUP_MARGIN)

# The ECO's extraction holds for every corner, and a swap keeps each
# pin where it was, so no wire changes
proc read_parasitics {} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(RESULTS_DIR)/7_eco.spef
  }
}

read_parasitics
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_parasitics

# ======================================================================
# Cells and their flavours
# ======================================================================

proc flavour {master} {
  if {[regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
    return $suffix
  }
  return ""
}

proc twin {master suffix} {
  regsub {_ASAP7_75t_(R|L|SL)$} [$master getName] _ASAP7_75t_$suffix name
  return [[ord::get_db] findMaster $name]
}

proc logic_cells {} {
  set cells {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || [string match CORE_WELLTAP* $type] || [string match CORE_SPACER* $type]} {
      continue
    }
    lappend cells $inst
  }
  return $cells
}

proc mix {} {
  set count [dict create R 0 L 0 SL 0]
  foreach inst [logic_cells] {
    dict incr count [flavour [$inst getMaster]]
  }
  set total [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}]
  return [list [expr {100.0 * [dict get $count SL] / $total}] [expr {100.0 * [dict get $count R] / $total}] $count]
}

proc report_state {stage} {
  lassign [mix] slvt rvt count
  puts [format "Recovery %s: SLVT %.1f%%, RVT %.1f%% (%s), setup %.1f ps, hold %.1f ps" $stage \
    $slvt $rvt $count [worst_slack -max] [worst_slack -min]]
}

# The cell's output pins and the drivers of its inputs, whose load the
# swap changes. Every path that the swap slows passes one of them.
proc watched_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend pins [sta::find_pin "[$inst getName]/[[$iterm getMTerm] getName]"]
    } elseif {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      foreach other [[$iterm getNet] getITerms] {
        if {[$other isOutputSignal]} {
          lappend pins [sta::find_pin "[[$other getInst] getName]/[[$other getMTerm] getName]"]
        }
      }
    }
  }
  return $pins
}

proc worst_of {pins} {
  set worst 1e30
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

report_state before
set slew_misses [sta::max_slew_violation_count]
set load_misses [sta::max_capacitance_violation_count]

# ======================================================================
# Swaps
# ======================================================================

# Cells that drive a clock net, and kept cells, stay as they are
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

# Candidates in order of slack, the cells with most to spare first
set candidates {}
foreach inst [logic_cells] {
  if {[flavour [$inst getMaster]] eq "R" || [$inst isDoNotTouch] || [drives_clock $inst]} {
    continue
  }
  lappend candidates [list $inst [worst_of [watched_pins $inst]]]
}
set candidates [lsort -real -decreasing -index 1 $candidates]
puts "Recovery candidates: [llength $candidates]"

# Each cell goes to RVT, else an SLVT cell to LVT, where the paths
# through it keep the margin and no slew or load limit breaks; else it
# stays. A weaker driver on a long net can break the slew limit of its
# loads with the slack still in margin.
proc limits_kept {} {
  return [expr {[sta::max_slew_violation_count] <= $::slew_misses &&
                [sta::max_capacitance_violation_count] <= $::load_misses}]
}

set swapped 0
set kept    0
foreach entry $candidates {
  lassign $entry inst slack
  if {$slack < $margin} {
    incr kept
    continue
  }
  set master [$inst getMaster]
  set pins   [watched_pins $inst]
  set done   0
  foreach suffix [expr {[flavour $master] eq "SL" ? {R L} : {R}}] {
    $inst swapMaster [twin $master $suffix]
    if {[worst_of $pins] >= $margin && [limits_kept]} {
      set done 1
      break
    }
    $inst swapMaster $master
  }
  if {$done} {
    incr swapped
  } else {
    incr kept
  }
}
puts "Recovery swaps: $swapped cells moved, $kept kept"
report_state swapped

# ======================================================================
# Checks
# ======================================================================

report_check_types -max_slew -max_capacitance -max_fanout -violators
report_worst_slack -max
report_worst_slack -min

lassign [mix] slvt rvt
set failures {}
if {[worst_slack -max] < 0} {
  lappend failures "setup misses by [worst_slack -max] ps"
}
if {[worst_slack -min] < 0} {
  lappend failures "hold misses by [worst_slack -min] ps"
}
if {[sta::max_slew_violation_count] > $slew_misses || [sta::max_capacitance_violation_count] > $load_misses} {
  lappend failures "slew or capacitance limits broken by the swaps"
}
if {$slvt > $::env(SLVT_MAX_PCT)} {
  lappend failures [format "SLVT share %.1f%% is over %s%%" $slvt $::env(SLVT_MAX_PCT)]
}
if {$rvt < $::env(RVT_MIN_PCT)} {
  lappend failures [format "RVT share %.1f%% is under %s%%" $rvt $::env(RVT_MIN_PCT)]
}
if {[llength $failures] > 0} {
  utl::error FLW 906 "leakage recovery: [join $failures {, }]"
}

# ======================================================================
# Results
# ======================================================================

write_db $results/8_recover.odb
write_sdc -no_timestamp $results/8_recover.sdc
write_verilog -remove_cells [find_physical_only_masters] $results/8_recover.v

foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/8_recover.def

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/8_recover.spef
