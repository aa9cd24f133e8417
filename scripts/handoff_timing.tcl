# ----------------------------------------------------------------------
# handoff_timing.tcl    Hand-off views timed against the sign-off
# ----------------------------------------------------------------------

package require json

set corner    $::env(CORNER)
set mode      $::env(MODE)
set lib_dir   $::env(PLATFORM_DIR)/lib/NLDM
set tolerance [dict create setup $::env(SETUP_TOLERANCE_PS) hold $::env(HOLD_TOLERANCE_PS)]

proc fail {message} {
  puts "ERROR: $message"
  exit 1
}

foreach name {NETLIST SPEF_FILE SDC_FILE SIGNOFF_REPORT} {
  if {![file exists $::env($name)]} {
    fail "$name: $::env($name) is missing"
  }
}

# ======================================================================
# Sign-off figures
# ======================================================================

set source  [open $::env(SIGNOFF_REPORT)]
set figures [dict get [json::json2dict [read $source]] figures]
close $source

set signoff {}
foreach check {setup hold} {
  set key ${check}_slack_${mode}_${corner}_ns
  if {![dict exists $figures $key]} {
    fail "the sign-off report has no $key"
  }
  dict set signoff $check [expr {[dict get $figures $key] * 1000.0}]
}

# ======================================================================
# Hand-off views
# ======================================================================

source flow/corner_libraries.tcl
read_verilog $::env(NETLIST)
link_design corregidor_mhe
read_spef $::env(SPEF_FILE)

# Every net with a load must carry parasitics. Unconnected outputs
# (adders' spare carries, unused macro bits) have no net to annotate.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
if {![regexp {Found (\d+) unannotated drivers} $text -> count]} {
  fail "can't read the parasitic annotation report"
}
set bare 0
foreach line [split $text \n] {
  set pin [string trim $line]
  if {$pin eq "" || [string match Found* $pin]} {
    continue
  }
  set driver [get_pins -quiet $pin]
  if {$driver eq ""} {
    set driver [get_ports $pin]
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    puts "unannotated: $pin"
    incr bare
  }
}
if {$bare} {
  fail "$bare driven nets have no parasitics"
}
puts "Parasitics: $count drivers without a net, every loaded net annotated"

# The file reads no other and names only objects that exist
with_output_to_variable text { read_sdc $::env(SDC_FILE) }
puts $text
if {[regexp -nocase -line {^.*(warning|error).*$} $text message]} {
  fail "[file tail $::env(SDC_FILE)]: $message"
}

set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled      1

# ======================================================================
# Worst slack against the sign-off
# ======================================================================

report_checks -path_delay max -digits 3
report_checks -path_delay min -digits 3

set failed 0
set rows {}
foreach {check side} {setup max hold min} {
  set handoff [worst_slack -$side]
  if {![string is double -strict $handoff]} {
    fail "no $check slack in the hand-off session ($handoff)"
  }
  set reference [dict get $signoff $check]
  set gap       [expr {$handoff - $reference}]
  set verdict   [expr {abs($gap) <= [dict get $tolerance $check] ? "PASS" : "FAIL"}]
  if {$verdict eq "FAIL"} {
    incr failed
  }
  lappend rows [format "%-5s %-2s %-5s %9.3f %9.3f %8.3f  %s" $mode $corner $check $reference $handoff $gap $verdict]
}

set header [format "%-5s %-2s %-5s %9s %9s %8s" mode cnr check sign-off hand-off gap]
set out [open $::env(REPORT_FILE) w]
puts $out "# worst slack in ps, tolerance [dict get $tolerance setup] ps for setup and [dict get $tolerance hold] ps for hold"
puts $out $header
puts $out [join $rows \n]
close $out

puts $header
puts [join $rows \n]
if {$failed} {
  fail "$mode at $corner: $failed of [llength $rows] figures outside the tolerance"
}
