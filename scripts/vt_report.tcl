# ----------------------------------------------------------------------
# vt_report.tcl    Vt mix and TT leakage of a layout
# ----------------------------------------------------------------------

set odb_file    $::env(ODB_FILE)
set report_file $::env(REPORT_FILE)
set lib_dir     $::env(PLATFORM_DIR)/lib/NLDM

# Leakage is read at TT, 25 C, 0.7 V, from each flavour's own library
set corner TT
source flow/corner_libraries.tcl
read_db $odb_file

# ======================================================================
# Count and sum by class
# ======================================================================

set classes {RVT LVT SLVT}
foreach class [concat $classes macro physical] {
  set count($class)   0
  set leakage($class) 0.0
}

foreach class $classes {
  set spares($class) 0
}
set spare_leakage 0.0

set corner [sta::cmd_corner]
set block  [ord::get_db_block]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]

  # Taps, fillers and decap cells stay out of the mix
  if {[string match CORE_WELLTAP* $type] || [string match CORE_SPACER* $type]} {
    incr count(physical)
    continue
  }
  if {[$master isBlock]} {
    set class macro
  } elseif {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> suffix]} {
    puts "ERROR: [$inst getName] is a [$master getName], of no known flavour"
    exit 1
  } else {
    set class [dict get {R RVT L LVT SL SLVT} $suffix]
  }

  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || [get_property $sta_inst liberty_cell] eq ""} {
    puts "ERROR: [$inst getName] ([$master getName]) has no timing model"
    exit 1
  }
  set power [lindex [sta::instance_power $sta_inst $corner] 2]
  incr count($class)
  set leakage($class) [expr {$leakage($class) + $power}]

  # Spare cells are counted in the mix and again apart
  if {[string match spare_* [$inst getName]]} {
    incr spares($class)
    set spare_leakage [expr {$spare_leakage + $power}]
  }
}

set cells 0
set cell_leakage 0.0
foreach class $classes {
  incr cells $count($class)
  set cell_leakage [expr {$cell_leakage + $leakage($class)}]
}
if {$cells == 0} {
  puts "ERROR: no standard cells in $odb_file"
  exit 1
}

# ======================================================================
# Report
# ======================================================================

set channel [open $report_file w]
set lines {}
lappend lines "Vt mix and leakage at TT, 25 C, 0.7 V"
lappend lines "Layout: [file tail $odb_file]"
lappend lines ""
lappend lines [format "%-8s %8s %8s %14s %8s" Class Cells Share "Leakage (uW)" Share]
foreach class $classes {
  lappend lines [format "%-8s %8d %7.1f%% %14.3f %7.1f%%" $class $count($class) \
    [expr {100.0 * $count($class) / $cells}] [expr {1e6 * $leakage($class)}] \
    [expr {100.0 * $leakage($class) / $cell_leakage}]]
}
lappend lines [format "%-8s %8d %8s %14.3f" Cells $cells "" [expr {1e6 * $cell_leakage}]]
lappend lines [format "%-8s %8d %8s %14.3f" Macros $count(macro) "" [expr {1e6 * $leakage(macro)}]]
set spare_count [expr {$spares(RVT) + $spares(LVT) + $spares(SLVT)}]
if {$spare_count > 0} {
  set logic [expr {$cells - $spare_count}]
  lappend lines ""
  lappend lines [format "Spare cells among them: %d (RVT %d, LVT %d, SLVT %d), %.3f uW" $spare_count \
    $spares(RVT) $spares(LVT) $spares(SLVT) [expr {1e6 * $spare_leakage}]]
  lappend lines [format "Without the spares: %d cells, SLVT %.1f%%, RVT %.1f%%, %.3f uW" $logic \
    [expr {100.0 * ($count(SLVT) - $spares(SLVT)) / $logic}] [expr {100.0 * ($count(RVT) - $spares(RVT)) / $logic}] \
    [expr {1e6 * ($cell_leakage - $spare_leakage)}]]
}
lappend lines ""
lappend lines "Taps, fillers and decap cells left out: $count(physical)"
lappend lines "Macro leakage comes from the macros' typical-only views and is an estimate."

set slvt_share [expr {100.0 * $count(SLVT) / $cells}]
set rvt_share  [expr {100.0 * $count(RVT) / $cells}]
set failures {}
if {[info exists ::env(SLVT_MAX_PCT)] && ![info exists ::env(VT_HOLD)]} {
  lappend lines ""
  lappend lines [format "Not held: SLVT %.1f%% (limit at most %s%%), RVT %.1f%% (limit at least %s%%)" \
    $slvt_share $::env(SLVT_MAX_PCT) $rvt_share $::env(RVT_MIN_PCT)]
} elseif {[info exists ::env(SLVT_MAX_PCT)]} {
  if {$slvt_share > $::env(SLVT_MAX_PCT)} {
    lappend failures [format "SLVT share %.1f%% is over %s%%" $slvt_share $::env(SLVT_MAX_PCT)]
  }
  if {$rvt_share < $::env(RVT_MIN_PCT)} {
    lappend failures [format "RVT share %.1f%% is under %s%%" $rvt_share $::env(RVT_MIN_PCT)]
  }
  lappend lines ""
  if {[llength $failures] > 0} {
    foreach failure $failures {
      lappend lines "FAIL $failure"
    }
  } else {
    lappend lines [format "PASS SLVT %.1f%% (at most %s%%), RVT %.1f%% (at least %s%%)" \
      $slvt_share $::env(SLVT_MAX_PCT) $rvt_share $::env(RVT_MIN_PCT)]
  }
}

puts $channel [join $lines \n]
close $channel
puts [join $lines \n]

if {[llength $failures] > 0} {
  exit 1
}
