# ----------------------------------------------------------------------
# place_checks.tcl    Constraints, macros and supplies after placement
# ----------------------------------------------------------------------

set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
foreach lib [lsort [glob $lib_dir/asap7sc7p5t_*_{R,L,SL}VT_SS_nldm_*.lib*]] {
  if {![string match *FAKE* $lib]} {
    read_liberty $lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
read_db $::env(RESULTS_DIR)/3_3_place_gp.odb

set failures {}

# ======================================================================
# Constraints
# ======================================================================

# Every query of the constraints must find something
set ::unmatched {}
foreach command {get_cells get_pins get_ports get_nets get_clocks get_lib_cells} {
  rename $command ::unchecked_$command
  proc $command {args} [string map [list NAME $command] {
    set found [::unchecked_NAME {*}$args]
    if {[llength $found] == 0} {
      lappend ::unmatched "NAME $args"
    }
    return $found
  }]
}
read_sdc $::env(FLOW_SDC)
foreach query $::unmatched {
  lappend failures "constraint matches nothing: $query"
}

# Inputs without a delay are the asynchronous and static ones, which the
# constraints bound by set_max_delay alone, and the timer counts what
# they reach as unconstrained. They get a zero delay on clk for the
# count, so that only endpoints which nothing times are left.
set report $::env(RESULTS_DIR)/3_3_place_gp.unconstrained.txt
check_setup -verbose -no_input_delay > $report
set channel [open $report]
set open_inputs [lmap line [regexp -all -inline -line {^\s+\S+$} [read $channel]] {string trim $line}]
close $channel
if {[llength $open_inputs] > 0} {
  set_input_delay 0 -clock [get_clocks clk] [get_ports $open_inputs]
}

check_setup -verbose -unconstrained_endpoints > $report
set channel [open $report]
set text [read $channel]
close $channel
if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
  lappend failures "$count unconstrained endpoints, listed in $report"
}

# ======================================================================
# Macros
# ======================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {[$inst isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  lappend failures "[llength $macros] macros, six expected"
}

foreach macro $macros {
  set box [$macro getBBox]
  if {[$macro getPlacementStatus] ni {FIRM LOCKED COVER}} {
    lappend failures "[$macro getName] is [$macro getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "[$macro getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro &&
        [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "[$macro getName] overlaps [$other getName]"
    }
  }
}

# ======================================================================
# Supplies
# ======================================================================

set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
if {$open_pins > 0} {
  lappend failures "$open_pins supply pins on no net"
}

# Cells are not on their rows yet after global placement, so the grid
# is judged as at the floorplan
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "supply $net: $message"
  }
}

# ======================================================================
# Verdict
# ======================================================================

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures] > 0} {
  exit 1
}
puts "Placement checks passed: constraints, [llength $macros] macros, supplies"
