# ----------------------------------------------------------------------
# eco.tcl    Setup and hold repair on the routed database
# ----------------------------------------------------------------------

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc

set results $::env(RESULTS_DIR)
set block   [ord::get_db_block]

# ======================================================================
# Parasitics
# ======================================================================

# The final report's extraction of this database serves both corners,
# since the kit has one set of extraction rules
set spef [dict create slow $results/6_final.spef fast $results/6_final.spef]

proc read_parasitics {spef} {
  dict for {corner file} $spef {
    read_spef -corner $corner $file
  }
}

read_parasitics $spef
puts "ECO parasitics: $spef"

# Port budgets count from the mean arrival of the built tree. The timer
# keeps the reduced nets of the first arrival that the constraints ask
# for, so the parasitics are read again after them.
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_parasitics $spef

proc report_slack {stage} {
  puts [format "ECO %s: setup %.1f ps (TNS %.1f), hold %.1f ps (TNS %.1f)" $stage \
    [worst_slack -max] [total_negative_slack -max] [worst_slack -min] [total_negative_slack -min]]
}

report_slack before
report_check_types -max_slew -max_capacitance -max_fanout -violators

# ======================================================================
# Repair
# ======================================================================

remove_fillers
global_route -start_incremental

# Every port that switches needs a buffer of its own. Setup repair can
# take out the buffer of a late input (dout_ready), so a missing one is
# put back and kept from later repairs. An input may feed several
# buffers (a clock root), an output only one.
proc buffered {bterm} {
  set iterms [[$bterm getNet] getITerms]
  if {[$bterm getIoType] eq "OUTPUT" && [llength $iterms] > 1} {
    return 0
  }
  foreach iterm $iterms {
    set inst [sta::find_instance [[$iterm getInst] getName]]
    if {$inst eq "NULL" || ![get_property $inst is_buffer]} {
      return 0
    }
  }
  return 1
}

set port_buffer BUFx4_ASAP7_75t_R
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK} || [buffered $bterm]} {
    continue
  }
  if {[$bterm getIoType] eq "INPUT"} {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [$net getName]] \
      -buffer_name port_buffer -net_name port_net]
  } else {
    set buffer [insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
      -buffer_name port_buffer -net_name port_net]
  }
  set_dont_touch $buffer
  puts "ECO port buffer: [$bterm getName]"
}

# A release's own clock changes, on the extracted parasitics
if {[env_var_or_empty ECO_CLOCK_TCL] ne ""} {
  source $::env(ECO_CLOCK_TCL)
}

repair_design
repair_timing -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
  -repair_tns 100 -verbose
report_slack repaired

# Hold repair can leave a few ends. Each gets a buffer of its own in
# front of its pin, in up to three rounds.
set hold_buffer BUFx2_ASAP7_75t_R
for {set round 1} {$round <= 3} {incr round} {
  set ends {}
  foreach path [find_timing_paths -path_delay min -slack_max 0 -group_path_count 1000 -endpoint_path_count 1] {
    set pin [get_property $path endpoint]
    if {[get_property $pin is_port]} {
      continue
    }
    lappend ends [get_full_name $pin]
  }
  if {[llength $ends] == 0} {
    break
  }
  foreach pin $ends {
    insert_buffer -buffer_cell $hold_buffer -load_pins [list $pin] \
      -buffer_name eco_hold_$round -net_name eco_hold_net_$round
  }
  puts "ECO hold round $round: [llength $ends] buffers"
}

detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ======================================================================
# Routing and fill
# ======================================================================

set route_args [list -output_drc $::env(REPORTS_DIR)/7_eco_drc.rpt -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/7_eco_antennas.log

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# ======================================================================
# Results
# ======================================================================

write_db $results/7_eco.odb
write_sdc -no_timestamp $results/7_eco.sdc
write_verilog -remove_cells [find_physical_only_masters] $results/7_eco.v

# The DEF goes without the reserved M7 obstructions, as the final
# report's does
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $results/7_eco.def

# Extraction drops the router's patches, so it comes after the writes
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $results/7_eco.spef
set spef [dict create slow $results/7_eco.spef fast $results/7_eco.spef]
read_parasitics $spef
report_slack after
report_check_types -max_slew -max_capacitance -max_fanout -violators
