# ----------------------------------------------------------------------
# shift_power.tcl    Vectorless power estimate of scan shift
# ----------------------------------------------------------------------

# Scan shift at the test clock, every gate open through scan_en, and the
# chains' data taken as random: each net toggles in half the cycles.
# There is no dump of a shift, so the figure is an estimate.
set netlist $::env(SHIFT_NETLIST)
set spef    $::env(SHIFT_SPEF)
set period  $::env(SHIFT_PERIOD_PS)
set report  $::env(REPORT_FILE)

foreach file [list $netlist $spef] {
  if {![file exists $file] || [file size $file] == 0} {
    puts "SHIFT POWER FAIL: missing input $file"
    exit 1
  }
}

set corner  TT
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source flow/corner_libraries.tcl
read_verilog $netlist
link_design corregidor_mhe
read_spef $spef

# Both clocks shift at the test clock
create_clock -name clk -period $period [get_ports clk]
create_clock -name ring_clk -period $period [get_ports ring_clk]
set_propagated_clock [all_clocks]
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]
set_case_analysis 1 [get_ports rst_n]
set_case_analysis 1 [get_ports ring_rst_n]
set_power_activity -global -activity 0.5 -duty 0.5
set_power_activity -input -activity 0.5 -duty 0.5

report_power -digits 4 > $report.full
set total ""
set macros 0.0
foreach instance [get_cells *] {
  if {[get_property [get_lib_cells -of_objects $instance] is_memory]} {
    set macros [expr {$macros + [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]}]
  }
}
set channel [open $report.full]
foreach line [split [read $channel] "\n"] {
  if {[regexp {^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> internal switching leakage total]} {
    break
  }
}
close $channel
if {$total eq ""} {
  puts "SHIFT POWER FAIL: no total in $report.full"
  exit 1
}
set line [format "shift at %.0f MHz: total %.3f mW, macros %.3f mW, logic %.3f mW (vectorless estimate)" \
            [expr {1e6 / $period}] [expr {$total * 1e3}] [expr {$macros * 1e3}] [expr {($total - $macros) * 1e3}]]
puts $line
set channel [open $report w]
puts $channel $line
close $channel
