# ----------------------------------------------------------------------
# idle_power.tcl    Idle power of a final netlist at TT
# ----------------------------------------------------------------------

set design  corregidor_mhe
set netlist $::env(IDLE_NETLIST)
set spef    $::env(IDLE_SPEF)
set run     $::env(IDLE_RUN)
set vcd     $run/window.vcd
set log     $run/sim.log

set window_cycles 2000
set clk_period    800.0
set ring_period   4000.0

set failures {}

proc refuse {message} {
  global failures
  lappend failures $message
  puts "IDLE POWER FAIL: $message"
}

proc stop_if_refused {} {
  global failures
  if {[llength $failures] > 0} {
    puts "IDLE POWER FAIL: [llength $failures] checks refused the window, no figures written"
    exit 1
  }
}

set unknown_list $run/unknown_nets.txt
foreach file [list $netlist $spef $vcd $log $unknown_list] {
  if {![file exists $file] || [file size $file] == 0} {
    refuse "missing input $file"
  }
}
stop_if_refused

# ======================================================================
# Window from the simulation
# ======================================================================

set state       ""
set start_cycle ""
set end_cycle   ""
set bench_pass  0
set channel [open $log]
while {[gets $channel line] >= 0} {
  if {[regexp {^IDLE window start: (\w+), clk cycle (\d+), ([0-9.]+) ns,} $line -> state start_cycle start_ns]} {
    continue
  }
  if {[regexp {^IDLE window end: \w+, clk cycle (\d+), ([0-9.]+) ns$} $line -> end_cycle end_ns]} {
    continue
  }
  if {[string match "BENCH FAIL*" $line]} {
    refuse "the testbench failed: $line"
  }
  if {$line eq "BENCH PASS"} {
    set bench_pass 1
  }
}
close $channel
if {$start_cycle eq "" || $end_cycle eq ""} {
  refuse "no window start and end in $log"
  stop_if_refused
}
if {!$bench_pass} {
  refuse "no BENCH PASS in $log"
}
set start_ps  [expr {round($start_ns * 1000.0)}]
set end_ps    [expr {round($end_ns * 1000.0)}]
set window_ps [expr {$end_ps - $start_ps}]
if {$end_cycle - $start_cycle != $window_cycles || $window_ps != round($window_cycles * $clk_period)} {
  refuse "window of [expr {$end_cycle - $start_cycle}] clk cycles and $window_ps ps, expected $window_cycles and [expr {round($window_cycles * $clk_period)}]"
}

# ======================================================================
# Design at TT
# ======================================================================

# The kit's own sequential Liberty, whatever the environment names
unset -nocomplain ::env(SEQ_LIBERTY_DIR)
set corner  TT
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
source flow/corner_libraries.tcl

read_verilog $netlist
link_design $design

# Port environment of the functional constraints
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# read_vcd needs a clock. A virtual one leaves every pin to the dump,
# where a clock on the ports would set the clock tree's gated branches
# at the full rate.
create_clock -name idle -period $clk_period

read_spef $spef

# A driver whose net has no load, such as a spare cell's, has no wire in
# the extraction either
report_parasitic_annotation -report_unannotated > $run/parasitics.txt
set channel [open $run/parasitics.txt]
set parasitics [split [read $channel] "\n"]
close $channel
set found [lsearch -all -regexp $parasitics {^Found \d+ (partially )?unannotated drivers}]
if {[llength $found] != 2} {
  refuse "parasitic annotation report not understood, see $run/parasitics.txt"
}
set unextracted 0
foreach name [lrange $parasitics [lindex $found 0]+1 [lindex $found 1]-1] {
  set name [string trim $name]
  set driver [get_pins -quiet $name]
  if {$driver eq ""} {
    set driver [get_ports -quiet $name]
  }
  if {$driver eq ""} {
    incr unextracted
    continue
  }
  set net [get_nets -quiet -of_objects $driver]
  if {$net in {"" NULL}} {
    continue
  }
  if {[llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    incr unextracted
  }
}
regexp {^Found (\d+)} [lindex $parasitics [lindex $found 1]] -> partial
if {$unextracted + $partial > 0} {
  refuse "$unextracted loaded drivers without parasitics and $partial partly without, see $run/parasitics.txt"
}

read_vcd -scope corregidor_mhe_tb/dut $vcd
report_activity_annotation -report_unannotated > $run/annotation.txt

# ======================================================================
# Full annotation
# ======================================================================

# Every port and every leaf pin but the cells' internal ones must be
# found in the dump. Each net is then covered by its pins.
set channel [open $run/annotation.txt]
set annotation [split [read $channel] "\n"]
close $channel
set summary_line [lsearch -inline -regexp $annotation {^unannotated\s+\d+$}]
set listed [lsearch -exact $annotation "Unannotated pins:"]
if {$summary_line eq "" || $listed < 0} {
  refuse "activity annotation report not understood, see $run/annotation.txt"
} elseif {[lindex $summary_line 1] > 0} {
  refuse "[lindex $summary_line 1] pins have no activity from the dump\
          ([string trim [lindex $annotation $listed+1]] first), see $run/annotation.txt"
}

# The timer takes the pins of a net driven by a macro output as unknown,
# with no activity, whatever the dump holds for them. That is exact only
# while the dump holds those nets still, which the scan below checks. It
# does the same to a net whose driver sees only such nets, such as an
# inverter on a macro output. From X such a net is unknown through the
# window; from a random start it is known, and is then held to the same
# scan as the macro outputs.
proc net_driver {net} {
  if {$net in {"" NULL}} {
    return {}
  }
  return [get_pins -quiet -of_objects $net -filter "direction == output"]
}

proc macro_driver {driver} {
  return [expr {[llength $driver] == 1
                && [get_property [get_lib_cells -of_objects [get_cells -of_objects $driver]] is_memory]}]
}

proc behind_macros {driver} {
  set inputs [get_pins -quiet -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
  if {[llength $inputs] == 0} {
    return 0
  }
  foreach input $inputs {
    if {![macro_driver [net_driver [get_nets -quiet -of_objects $input]]]} {
      return 0
    }
  }
  return 1
}

set channel [open $unknown_list]
set unknown [dict create]
foreach name [split [read $channel] "\n"] {
  dict set unknown $name ""
}
close $channel
set pins [concat [get_ports *] [get_pins -filter "direction != internal" *]]
set held [dict create]
set held_pins   0
set macro_nets  0
set unannotated {}
foreach pin $pins {
  set activity [get_property $pin activity]
  if {[lindex $activity 2] eq "vcd"} {
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [net_driver $net]
  if {[macro_driver $driver]} {
    if {![dict exists $held [get_full_name $net]]} {
      incr macro_nets
    }
    dict set held [get_full_name $net] ""
    incr held_pins
  } elseif {$net ni {"" NULL} && [dict exists $unknown [get_full_name $net]] && [lindex $activity 0] == 0.0} {
    incr held_pins
  } elseif {[llength $driver] == 1 && [behind_macros $driver] && [lindex $activity 0] == 0.0} {
    dict set held [get_full_name $net] ""
    incr held_pins
  } else {
    lappend unannotated [get_full_name $pin]
  }
}
set channel [open $run/unannotated.txt w]
puts $channel "# pins whose activity the timer did not take from $vcd"
foreach name $unannotated {
  puts $channel $name
}
close $channel
if {[llength $unannotated] > 0} {
  refuse "[llength $unannotated] of [llength $pins] pins take their activity from elsewhere than the dump\
          ([lindex $unannotated 0] first), see $run/unannotated.txt"
}

# ======================================================================
# Dump span and macro outputs
# ======================================================================

# The dump must open at the window's start and close at its end, since
# the timer spreads each pin's transitions over the dump's own span
set channel [open $vcd]
fconfigure $channel -buffersize 1048576
set depth    0
set codes    [dict create]
set first_ps ""
set last_ps  ""
while {[gets $channel line] >= 0} {
  if {[string match {$scope*} $line]} {
    incr depth
  } elseif {[string match {$upscope*} $line]} {
    incr depth -1
  } elseif {$depth == 2 && [string match {$var*} $line]} {
    set fields [split $line " "]
    if {[dict exists $held [lindex $fields 4]]} {
      dict set codes [lindex $fields 3] [lindex $fields 4]
    }
  } elseif {[string match {$enddefinitions*} $line]} {
    break
  }
}
set moving [dict create]
set initial 0
set code    ""
while {[gets $channel line] >= 0} {
  switch -glob -- $line {
    "#*"         { set last_ps [string range $line 1 end]
                   if {$first_ps eq ""} { set first_ps $last_ps } }
    "\$dumpvars" { set initial 1 }
    "\$end"      { set initial 0 }
    "b*"         { set code [lindex [split $line " "] 1] }
    default      { set code [string range $line 1 end] }
  }
  if {!$initial && [dict exists $codes $code]} {
    dict set moving [dict get $codes $code] ""
  }
  set code ""
}
close $channel
if {$first_ps ne $start_ps || $last_ps ne $end_ps} {
  refuse "dump spans $first_ps to $last_ps ps, window $start_ps to $end_ps ps"
}
if {[dict size $codes] != [dict size $held]} {
  refuse "[expr {[dict size $held] - [dict size $codes]}] nets on or behind macro outputs are not in the dump"
}
if {[dict size $moving] > 0} {
  refuse "[dict size $moving] nets on or behind macro outputs change in the window\
          ([lindex [dict keys $moving] 0] first), which the timer would not count"
}

# Clock periods in the window, from the clocks' annotated activity
proc periods {port span_ps} {
  set activity [get_property [get_ports $port] activity]
  return [expr {[lindex $activity 0] * $span_ps * 1e-12 / 2.0}]
}
set clk_periods  [periods clk $window_ps]
set ring_periods [periods ring_clk $window_ps]
if {abs($clk_periods - $window_cycles) > 0.01} {
  refuse [format "clk annotated with %.2f periods in the %d ps window, expected %d" $clk_periods $window_ps $window_cycles]
}
set ring_expected [expr {$window_ps / $ring_period}]
if {abs($ring_periods - $ring_expected) > 0.51} {
  refuse [format "ring_clk annotated with %.2f periods in the %d ps window, expected %.0f" $ring_periods $window_ps $ring_expected]
}

# ======================================================================
# No traffic
# ======================================================================

# A valid held low throughout rules out every handshake
foreach port {din_valid dout_valid ring_in_valid ring_out_valid} {
  lassign [get_property [get_ports $port] activity] density duty origin
  if {$density != 0.0 || $duty != 0.0} {
    refuse [format "traffic in the window: %s toggles %.0f times and is high for %.1f%% of it" \
              $port [expr {$density * $window_ps * 1e-12}] [expr {100.0 * $duty}]]
  }
}
# ======================================================================
# Clock network
# ======================================================================

# Buffers, inverters and clock gates reached from the clock ports
set clock_network [dict create]
set front [get_nets {clk ring_clk}]
while {[llength $front] > 0} {
  set next {}
  foreach net $front {
    foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set instance [get_cells -of_objects $pin]
      set name [get_full_name $instance]
      set cell [get_lib_cells -of_objects $instance]
      if {[dict exists $clock_network $name]} {
        continue
      }
      if {[get_property $cell is_buffer] || [get_property $cell is_inverter]
          || [string match ICG* [get_property $instance ref_name]]} {
        dict set clock_network $name $instance
        foreach output [get_pins -of_objects $instance -filter "direction == output"] {
          lappend next [get_nets -of_objects $output]
        }
      }
    }
  }
  set front $next
}

# A clock gate whose enable stays unknown would stop its branch in the
# dump, so every net into the clock network must hold a known value
set unknown_inputs {}
dict for {name instance} $clock_network {
  foreach pin [get_pins -of_objects $instance -filter "direction == input"] {
    set net [get_nets -quiet -of_objects $pin]
    if {$net ni {"" NULL} && [dict exists $unknown [get_full_name $net]]} {
      lappend unknown_inputs [get_full_name $pin]
    }
  }
}
if {[llength $unknown_inputs] > 0} {
  refuse "[llength $unknown_inputs] clock network inputs unknown through the window ([lindex $unknown_inputs 0] first)"
}
stop_if_refused

# ======================================================================
# Power
# ======================================================================

report_power -digits 4 > $run/power.txt
set scene [sta::cmd_scene]

set groups {clock sequential combinational macro}
foreach group $groups {
  set sum($group) {0.0 0.0 0.0 0.0}
}
set macros    0
set registers 0
set clocked   0
set table [open $run/instances.tsv w]
puts $table "instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w"
foreach instance [get_cells *] {
  set name [string map {\\ {}} [get_full_name $instance]]
  set cell [get_property $instance ref_name]
  set power [sta::instance_power $instance $scene]
  if {[string match fakeram_256x128 $cell] || [string match fakeregfile_64x64 $cell]} {
    set group macro
    incr macros
  } elseif {[dict exists $clock_network [get_full_name $instance]]} {
    set group clock
  } elseif {[set clock_pins [get_pins -quiet -of_objects $instance -filter "is_clock"]] ne ""} {
    set group sequential
    incr registers
    if {[lindex [get_property [lindex $clock_pins 0] activity] 0] > 0.0} {
      incr clocked
    }
  } else {
    set group combinational
  }
  set updated {}
  foreach value $power total $sum($group) {
    lappend updated [expr {$total + $value}]
  }
  set sum($group) $updated
  puts $table [format "%s\t%s\t%.6e\t%.6e\t%.6e\t%.6e" $name $cell {*}$power]
}
close $table
if {$macros != 6} {
  refuse "$macros macro instances, expected 4 fakeram_256x128 and 2 fakeregfile_64x64"
}

# The instances must add up to the timer's own total
set design_total [lindex [sta::design_power $scene] 3]
set instance_total 0.0
foreach group $groups {
  set instance_total [expr {$instance_total + [lindex $sum($group) 3]}]
}
if {abs($instance_total - $design_total) > 1e-4 * $design_total} {
  refuse [format "instances add up to %.6e W, the design to %.6e W" $instance_total $design_total]
}
stop_if_refused

# ======================================================================
# Summary
# ======================================================================

set sum(logic) {0.0 0.0 0.0 0.0}
foreach group {clock sequential combinational} {
  set updated {}
  foreach value $sum($group) total $sum(logic) {
    lappend updated [expr {$total + $value}]
  }
  set sum(logic) $updated
}
set sum(total) {}
foreach value $sum(logic) macro $sum(macro) {
  lappend sum(total) [expr {$value + $macro}]
}

set start four-state
if {[info exists ::env(IDLE_START)] && $::env(IDLE_START) ne ""} {
  set start $::env(IDLE_START)
}

set summary [open $run/summary.txt w]
foreach channel [list stdout $summary] {
  puts $channel "Idle power of $netlist, $state, TT, $start start"
  puts $channel "window    clk cycles $start_cycle to $end_cycle, $start_ns to $end_ns ns"
  puts $channel [format "clocks    clk %.2f periods, ring_clk %.2f periods" $clk_periods $ring_periods]
  puts $channel [format "pins      %d from the dump, %d of them held still on or behind %d macro output nets, or unknown" \
                   [llength $pins] $held_pins $macro_nets]
  puts $channel [format "registers %d, %d of them clocked in the window" $registers $clocked]
  puts $channel ""
  puts $channel [format "%-16s %10s %10s %10s %10s" group internal switching leakage "total (mW)"]
  foreach {group label} {clock "clock network" sequential sequential combinational combinational
                         logic logic macro macros total total} {
    puts $channel [format "%-16s %10.4f %10.4f %10.4f %10.4f" $label \
                     {*}[lmap value $sum($group) {expr {$value * 1e3}}]]
  }
}
close $summary
puts [format "IDLE POWER PASS %s: logic %.4f mW, macros %.4f mW, total %.4f mW" \
        $state [expr {[lindex $sum(logic) 3] * 1e3}] [expr {[lindex $sum(macro) 3] * 1e3}] \
        [expr {[lindex $sum(total) 3] * 1e3}]]
