# ----------------------------------------------------------------------
# jobstart_final.tcl    Database, netlist and extraction of the ECO
# ----------------------------------------------------------------------

# The ECO's layout exists only as the spliced DEF, so the database is
# read from it, with the libraries of the stock stages
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set results $::env(RESULTS_DIR)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) [env_var_or_empty ADDITIONAL_LEFS]] {
  read_lef $lef
}
read_def $results/9_jobstart.def
read_sdc $results/8_recover.sdc
source $::env(LAYER_PARASITICS_FILE)

set block [ord::get_db_block]
source $::env(JOBSTART_CHANGES)
source [file join [file dirname [info script]] eco_common.tcl]

# ======================================================================
# Supply ports
# ======================================================================

# The DEF lists the supply ports first, and the abstract would then list
# them first too. They are made again after the signal ports, in the
# base's order, so that the LEF equals the base's and 1.0's.
foreach name {VDD VSS} {
  set bterm [$block findBTerm $name]
  set net   [$bterm getNet]
  set io    [$bterm getIoType]
  set sig   [$bterm getSigType]
  set pins  {}
  foreach bpin [$bterm getBPins] {
    set boxes {}
    foreach box [$bpin getBoxes] {
      lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    lappend pins [list [$bpin getPlacementStatus] $boxes]
  }
  odb::dbBTerm_destroy $bterm
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType $io
  $bterm setSigType $sig
  $bterm setSpecial
  foreach pin $pins {
    lassign $pin status boxes
    set bpin [odb::dbBPin_create $bterm]
    foreach box $boxes {
      odb::dbBox_create $bpin {*}$box
    }
    $bpin setPlacementStatus $status
  }
}

# ======================================================================
# State that the DEF does not carry
# ======================================================================

# The reserved M7 tracks, for the abstract and for later routing
source $::env(RESERVE_M7_TCL)

# The DEF gives fixed cells back as FIRM, and the spares were locked
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}

# Spares left free stay dont_touch, with the tie nets that they keep
set used {}
foreach cell $spare_cells {
  lappend used [lindex $cell 0]
}
set touched [split [string trim [read [open $results/9_1_jobstart_nets.txt]]] \n]
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && $name ni $used && [[$inst getMaster] getName] ne $::env(SPARE_FLOP)} {
    $inst setDoNotTouch 1
    incr kept
  }
}
foreach net [$block getNets] {
  if {[string match spare_*_tie*_net* [$net getName]] && [$net getName] ni $touched} {
    $net setDoNotTouch 1
  }
}
puts "Job start spares kept free: $kept"

# ======================================================================
# Results
# ======================================================================

write_db $results/9_jobstart.odb
write_sdc -no_timestamp $results/9_jobstart.sdc
write_verilog -remove_cells [find_physical_only_masters] $results/9_jobstart.v

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/9_jobstart.spef

read_parasitics $results/9_jobstart.spef
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_parasitics $results/9_jobstart.spef
report_ring_slack "Job start" after
