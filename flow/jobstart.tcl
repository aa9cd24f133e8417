# ----------------------------------------------------------------------
# jobstart.tcl    Job-start change wired onto the base's spare cells
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 8_recover.odb 8_recover.sdc

set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]

source $::env(JOBSTART_CHANGES)
source [file join [file dirname [info script]] eco_common.tcl]

# ======================================================================
# Timing before
# ======================================================================

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_parasitics $results/8_recover.spef
report_ring_slack "Job start" before

# ======================================================================
# The base as the mapping found it
# ======================================================================

check_reconnect "job start" $spare_reconnect

# Each spare taken must be free: dont_touch, inputs on its island's ties
# and output open
foreach cell $spare_cells {
  lassign $cell name master_name connections
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne $master_name} {
    utl::error FLW 962 "job start: no spare $master_name named $name"
  }
  if {![$inst isDoNotTouch]} {
    utl::error FLW 963 "job start: spare $name is not dont_touch, so it is not free"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isOutputSignal] && $net ne "NULL"} {
      utl::error FLW 964 "job start: spare $name drives [$net getName]"
    }
    if {[$iterm isInputSignal] && ($net eq "NULL" || ![string match spare_*_tielo_net_* [$net getName]])} {
      utl::error FLW 965 "job start: spare input $name/[[$iterm getMTerm] getName] is not tied"
    }
  }
}
foreach name $spare_freed {
  if {[$block findInst $name] eq "NULL"} {
    utl::error FLW 966 "job start: freed cell $name is not in the database"
  }
}

# ======================================================================
# Connections
# ======================================================================

set touched [dict create]

# A constant input takes a tie cell of the spare's own island
proc tie_net {spare level} {
  global block
  regexp {^(spare_[^_]+)_} $spare -> island
  if {$level eq "low"} {
    return [find_or_create_net ${island}_tielo_net_0]
  }
  set net [find_or_create_net ${island}_tiehi_net]
  set tie [$block findInst ${island}_tiehi_0]
  $tie setDoNotTouch 0
  [$tie findITerm H] connect $net
  return $net
}

# The spares lose dont_touch, and so do the tie nets that they leave
foreach cell $spare_cells {
  lassign $cell name master_name connections
  set inst [$block findInst $name]
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$iterm isInputSignal]} {
      $net setDoNotTouch 0
      dict set touched [$net getName] 1
      $iterm disconnect
    }
  }
}
foreach cell $spare_cells {
  lassign $cell name master_name connections
  set inst [$block findInst $name]
  foreach connection $connections {
    lassign $connection pin net_name
    if {$net_name in {low high}} {
      set net [tie_net $name $net_name]
    } else {
      set net [find_or_create_net $net_name]
    }
    [$inst findITerm $pin] connect $net
  }
}

# Registers onto their new next state
foreach change $spare_reconnect {
  lassign $change name pin net_name old_net
  set iterm [[$block findInst $name] findITerm $pin]
  $iterm disconnect
  $iterm connect [find_or_create_net $net_name]
  dict set touched $old_net 1
}

# A net left without loads keeps its driver, the freed cell or tie cell,
# which then stands as a spare does
set unloaded {}
foreach name [dict keys $touched] {
  set loads 0
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  if {$loads == 0} {
    lappend unloaded $name
  }
}

# ======================================================================
# Results
# ======================================================================

# Only the touched nets lose their wires. The router gives them new ones
# with every other wire held.
set touched_names [lsort [dict keys $touched]]
foreach name $touched_names {
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "Job start spares used: [llength $spare_cells]"
puts "Job start nets routed again: [llength $touched_names], [llength $unloaded] of them without loads"
puts "Job start nets: $touched_names"

set stream [open $results/9_1_jobstart_nets.txt w]
puts $stream [join $touched_names \n]
close $stream

foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/9_1_jobstart.def
