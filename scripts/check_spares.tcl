# ----------------------------------------------------------------------
# check_spares.tcl    Spare islands of the 1.3 base and its ECO
# ----------------------------------------------------------------------

set report_file $::env(REPORT_FILE)
set lines       {}
set failures    0

proc put_line {line} {
  lappend ::lines $line
}

proc fail {message} {
  lappend ::lines "FAIL $message"
  incr ::failures
}

# The report is written on every exit, so that a failed run leaves its lines
proc finish {} {
  if {$::failures} {
    put_line ""
    put_line "Result: FAIL ($::failures)"
  } else {
    put_line ""
    put_line "Result: PASS"
  }
  set channel [open $::report_file w]
  puts $channel [join $::lines \n]
  close $channel
  puts [join $::lines \n]
  exit [expr {$::failures ? 1 : 0}]
}

# ======================================================================
# Limits
# ======================================================================

set share_min_pct    1.0
set share_max_pct    2.0
set spread_max_um    25.0
set near_module_um   10.0
set island_radius_um 5.0

# ======================================================================
# Settings
# ======================================================================

# The spare settings come from the base's flow settings, and the
# environment overrides any of them
set setting_names {SPARE_MIX SPARE_GRID SPARE_TIE_LOW SPARE_TIE_HIGH SPARE_FLOP}
set config_file flow/config_1250_spares.mk
if {[info exists ::env(SPARE_CONFIG)]} {
  set config_file $::env(SPARE_CONFIG)
}
set settings [dict create]
if {[file exists $config_file]} {
  set channel [open $config_file]
  set text [string map [list "\\\n" " "] [read $channel]]
  close $channel
  foreach line [split $text \n] {
    if {[regexp {^\s*(?:export\s+)?(SPARE_\w+)\s*[:?]?=\s*(.*?)\s*$} $line -> name value]} {
      dict set settings $name [regsub -all {\s+} $value " "]
    }
  }
}
foreach name $setting_names {
  if {[info exists ::env($name)]} {
    dict set settings $name $::env($name)
  }
  if {![dict exists $settings $name]} {
    fail "setting $name is in neither $config_file nor the environment"
    finish
  }
}
set tie_low  [dict get $settings SPARE_TIE_LOW]
set tie_high [dict get $settings SPARE_TIE_HIGH]
set flop     [dict get $settings SPARE_FLOP]

# Spares that an ECO may use, as instance names or patterns
set used_patterns {}
if {[info exists ::env(SPARE_USED)]} {
  set used_patterns $::env(SPARE_USED)
}

# ======================================================================
# Layout
# ======================================================================

# A DEF carries no dont_touch, so only the database is checked
if {[info exists ::env(DEF_FILE)]} {
  fail "a DEF holds no dont_touch flags, give the database as ODB_FILE"
  finish
}
if {![info exists ::env(ODB_FILE)]} {
  fail "no database given (ODB_FILE)"
  finish
}
if {![file exists $::env(ODB_FILE)]} {
  fail "database $::env(ODB_FILE) does not exist"
  finish
}
source flow/read_layout.tcl
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

put_line "Spare cells of [file tail $layout]"
if {[llength $used_patterns]} {
  put_line "ECO mode, spares allowed in use: $used_patterns"
}

# A test case changes the layout in memory before the checks. It runs in
# a scope of its own, so that its variables can't replace the settings.
if {[info exists ::env(SPARE_CHANGES)]} {
  if {[catch {apply {{block dbu file} {source $file}} $block $dbu $::env(SPARE_CHANGES)} message]} {
    fail "test case $::env(SPARE_CHANGES) did not run: $message"
    finish
  }
}

# ======================================================================
# Expected islands
# ======================================================================

proc kind {master} {
  return [string tolower [lindex [split $master _] 0]]
}

set expected [dict create tielo_0 $tie_low tielo_1 $tie_low tiehi_0 $tie_high dff_0 $flop dff_1 $flop]
foreach {master count} [dict get $settings SPARE_MIX] {
  for {set index 0} {$index < $count} {incr index} {
    dict set expected [kind $master]_$index $master
  }
}

lassign [dict get $settings SPARE_GRID] columns grid_rows
set island_names {}
for {set row 0} {$row < $grid_rows} {incr row} {
  for {set column 0} {$column < $columns} {incr column} {
    lappend island_names r${row}c${column}
  }
}
lappend island_names ring seq

# ======================================================================
# Spares and placed cells
# ======================================================================

proc centre {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]
}

set spares       [dict create]
set placed_cells 0
set others       {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type   [$master getType]
  if {[$master isBlock] || [string match CORE_WELLTAP* $type] || [string match CORE_SPACER* $type]} {
    continue
  }
  if {[$inst getPlacementStatus] ni {PLACED FIRM LOCKED COVER}} {
    continue
  }
  incr placed_cells
  set name [$inst getName]
  if {[string match spare_* $name]} {
    dict set spares $name $inst
  } else {
    lappend others $inst
  }
}

# Unplaced spares still count against the island
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && ![dict exists $spares $name]} {
    dict set spares $name $inst
  }
}

if {[dict size $spares] == 0} {
  fail "no spare cells in [file tail $layout]"
  finish
}

# ======================================================================
# Counts, masters, Vt and placement
# ======================================================================

set island_cells [dict create]
foreach island $island_names {
  dict set island_cells $island {}
}
set found_by_master [dict create]
set broken_islands  [dict create]
foreach {name inst} $spares {
  set master [[$inst getMaster] getName]
  dict incr found_by_master $master
  if {![regexp {^spare_(r\d+c\d+|ring|seq)_([a-z0-9]+_\d+)$} $name -> island cell]
      || ![dict exists $island_cells $island]} {
    fail "count: $name ($master) belongs to no island of the grid"
    continue
  }
  if {![dict exists $expected $cell]} {
    fail "count: $name ($master) is no cell of an island"
    dict set broken_islands $island 1
    continue
  }
  if {$master ne [dict get $expected $cell]} {
    fail "count: $name is a $master, not a [dict get $expected $cell]"
    dict set broken_islands $island 1
  }
  if {![regexp {_ASAP7_75t_R$} $master]} {
    fail "vt: $name is a $master, not RVT"
  }
  if {[$inst getPlacementStatus] ne "LOCKED"} {
    fail "place: $name is [$inst getPlacementStatus], not LOCKED"
    dict set broken_islands $island 1
  }
  dict lappend island_cells $island $cell $inst
}

proc median {values} {
  set sorted [lsort -real $values]
  set count  [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

# An island's centre is the median of its cells, so that one cell out of
# place can't drag it along
set island_centre   [dict create]
set complete        {}
set worst_radius    0.0
set radius_limit    [expr {$island_radius_um * $dbu}]
foreach island $island_names {
  set cells [dict get $island_cells $island]
  set missing {}
  foreach cell [dict keys $expected] {
    if {![dict exists $cells $cell]} {
      lappend missing $cell
    }
  }
  if {[llength $missing]} {
    fail "count: island $island lacks [join $missing {, }]"
    dict set broken_islands $island 1
  }
  if {[dict size $cells] == 0} {
    continue
  }
  set xs {}
  set ys {}
  dict for {cell inst} $cells {
    lassign [centre $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set centre_x [median $xs]
  set centre_y [median $ys]
  dict set island_centre $island [list $centre_x $centre_y]
  dict for {cell inst} $cells {
    lassign [centre $inst] x y
    set distance [expr {hypot($x - $centre_x, $y - $centre_y)}]
    set worst_radius [expr {max($worst_radius, $distance)}]
    if {$distance > $radius_limit} {
      fail [format "place: %s is %.1f um from the centre of island %s (limit %.1f um)" \
        [$inst getName] [expr {$distance / $dbu}] $island $island_radius_um]
      dict set broken_islands $island 1
    }
  }
  if {![dict exists $broken_islands $island]} {
    lappend complete $island
  }
}

# Counts by master against the mix
put_line ""
put_line "Spare cells by master"
put_line [format "  %-24s %8s %8s" Master Expected Found]
set expected_by_master [dict create]
dict for {cell master} $expected {
  dict incr expected_by_master $master [llength $island_names]
}
foreach master [lsort [dict keys [dict merge $expected_by_master $found_by_master]]] {
  set want  [expr {[dict exists $expected_by_master $master] ? [dict get $expected_by_master $master] : 0}]
  set found [expr {[dict exists $found_by_master $master] ? [dict get $found_by_master $master] : 0}]
  put_line [format "  %-24s %8d %8d" $master $want $found]
  if {$want != $found} {
    fail "count: $found $master spares, expected $want"
  }
}
put_line [format "  %-24s %8d %8d" Total [expr {[dict size $expected] * [llength $island_names]}] [dict size $spares]]

# Counts by island
put_line ""
put_line "Spare islands"
put_line [format "  %-8s %6s %10s %10s %9s" Island Cells "x (um)" "y (um)" Complete]
foreach island $island_names {
  set cells [dict get $island_cells $island]
  if {[dict exists $island_centre $island]} {
    lassign [dict get $island_centre $island] x y
    set place [format "%10.3f %10.3f" [expr {$x / $dbu}] [expr {$y / $dbu}]]
  } else {
    set place [format "%10s %10s" - -]
  }
  put_line [format "  %-8s %6d %s %9s" $island [dict size $cells] $place \
    [expr {$island in $complete ? "yes" : "no"}]]
}
put_line [format "Cells per island: %d. Complete islands: %d of %d." \
  [dict size $expected] [llength $complete] [llength $island_names]]
put_line [format "Farthest spare from its island's centre: %.2f um (limit %.1f um)" \
  [expr {$worst_radius / $dbu}] $island_radius_um]

# Share of the placed standard cells, spares included
set placed_spares 0
foreach {name inst} $spares {
  if {[$inst getPlacementStatus] in {PLACED FIRM LOCKED COVER}} {
    incr placed_spares
  }
}
set share [expr {$placed_cells ? 100.0 * $placed_spares / $placed_cells : 0.0}]
put_line ""
put_line [format "Share: %d spares in %d placed standard cells, %.2f%% (limits %.1f%% to %.1f%%)" \
  $placed_spares $placed_cells $share $share_min_pct $share_max_pct]
if {$share < $share_min_pct || $share > $share_max_pct} {
  fail [format "share: spares are %.2f%% of the placed standard cells, outside %.1f%% to %.1f%%" \
    $share $share_min_pct $share_max_pct]
}

# ======================================================================
# Spread
# ======================================================================

put_line ""
if {[llength $complete] == 0} {
  fail "spread: no complete island"
} else {
  set centres [lmap island $complete {dict get $island_centre $island}]
  set worst -1.0
  foreach inst $others {
    lassign [centre $inst] x y
    set nearest_distance 1e30
    set index 0
    foreach place $centres {
      set distance [expr {hypot($x - [lindex $place 0], $y - [lindex $place 1])}]
      if {$distance < $nearest_distance} {
        set nearest_distance $distance
        set nearest [lindex $complete $index]
      }
      incr index
    }
    if {$nearest_distance > $worst} {
      set worst        $nearest_distance
      set worst_cell   $inst
      set worst_island $nearest
    }
  }
  if {$worst < 0} {
    fail "spread: no placed standard cell outside the spares"
  } else {
    put_line [format "Spread: farthest cell %s (%s) is %.2f um from island %s (limit %.1f um)" \
      [$worst_cell getName] [[$worst_cell getMaster] getName] [expr {$worst / $dbu}] $worst_island $spread_max_um]
    if {$worst / $dbu > $spread_max_um} {
      fail [format "spread: %s is %.2f um from the nearest complete island, %s (limit %.1f um)" \
        [$worst_cell getName] [expr {$worst / $dbu}] $worst_island $spread_max_um]
    }
  }
}

# The ring and sequencer islands against their module's cells
foreach {island prefix} {ring u_ring_node.* seq u_sequencer.*} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach inst $others {
    if {[string match $prefix [$inst getName]]} {
      lassign [centre $inst] x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {$count == 0} {
    fail "spread: no placed cell matches $prefix"
    continue
  }
  if {![dict exists $island_centre $island]} {
    fail "spread: island $island has no cells"
    continue
  }
  lassign [dict get $island_centre $island] x y
  set distance [expr {hypot($x - $sum_x / $count, $y - $sum_y / $count) / $dbu}]
  put_line [format "Island %-4s is %.2f um from the centre of %d %s cells (limit %.1f um)" \
    $island $distance $count $prefix $near_module_um]
  if {$distance > $near_module_um} {
    fail [format "spread: island %s is %.2f um from the centre of %s (limit %.1f um)" \
      $island $distance $prefix $near_module_um]
  }
}

# ======================================================================
# Use by an ECO
# ======================================================================

proc net_name {iterm} {
  set net [$iterm getNet]
  expr {$net eq "NULL" ? "" : [$net getName]}
}

proc signal_iterms {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {SIGNAL CLOCK} && [$mterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

# A spare is in use where its output drives a net, an input left its
# island's tie nets, or a gate or tie cell lost dont_touch
set used [dict create]
foreach {name inst} $spares {
  if {![regexp {^spare_([^_]+)_([a-z0-9]+)_\d+$} $name -> island cell_kind]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set in_use 0
  if {$master ne $flop && ![$inst isDoNotTouch]} {
    set in_use 1
  }
  if {$cell_kind ne "tielo"} {
    foreach iterm [signal_iterms $inst OUTPUT] {
      if {[net_name $iterm] ne ""} {
        set in_use 1
      }
    }
  }
  foreach iterm [signal_iterms $inst INPUT] {
    if {[[$iterm getMTerm] getName] ne "CLK" && ![regexp "^spare_${island}_tielo_net_\[01\]$" [net_name $iterm]]} {
      set in_use 1
    }
  }
  if {!$in_use} {
    continue
  }
  foreach pattern $used_patterns {
    if {[string match $pattern $name]} {
      dict set used $name [list $island $cell_kind]
    }
  }
}

if {[llength $used_patterns]} {
  put_line ""
  put_line "Spares in use"
  put_line [format "  %-8s %-10s %s" Island Kind Cells]
  set by_island [dict create]
  dict for {name place} $used {
    dict lappend by_island [join $place " "] $name
  }
  foreach key [lsort [dict keys $by_island]] {
    lassign $key island cell_kind
    put_line [format "  %-8s %-10s %s" $island $cell_kind [join [lsort [dict get $by_island $key]] " "]]
  }
  put_line "Spares in use: [dict size $used]"
}

# ======================================================================
# Ties and dont_touch
# ======================================================================

foreach {name inst} $spares {
  if {![regexp {^spare_([^_]+)_([a-z0-9]+)_\d+$} $name -> island cell_kind]} {
    continue
  }
  set master [[$inst getMaster] getName]
  set is_used [dict exists $used $name]

  # dont_touch is checked on unused spares. The flip-flops never carry
  # it, since the tree builder stops at a dont_touch sink.
  if {$master eq $flop} {
    if {[$inst isDoNotTouch]} {
      fail "dont_touch: flip-flop $name is dont_touch"
    }
  } elseif {!$is_used && ![$inst isDoNotTouch]} {
    fail "dont_touch: $name is not dont_touch"
  }
  if {$is_used} {
    continue
  }

  # Tie cells drive their own net, and the tie-high cell nothing
  switch $cell_kind {
    tielo {
      regexp {_(\d+)$} $name -> index
      set output [lindex [signal_iterms $inst OUTPUT] 0]
      if {[net_name $output] ne "spare_${island}_tielo_net_$index"} {
        fail "tie: $name drives [expr {[net_name $output] eq "" ? "nothing" : [net_name $output]}],\
          not spare_${island}_tielo_net_$index"
      }
      continue
    }
    tiehi {
      foreach iterm [signal_iterms $inst OUTPUT] {
        if {[net_name $iterm] ne ""} {
          fail "tie: $name/[[$iterm getMTerm] getName] drives [net_name $iterm], not open"
        }
      }
      continue
    }
  }

  # Gate and flip-flop inputs on the island's tie-low nets, outputs open
  foreach iterm [signal_iterms $inst INPUT] {
    set pin [[$iterm getMTerm] getName]
    if {$pin eq "CLK" && $master eq $flop} {
      continue
    }
    set net [net_name $iterm]
    if {$net eq ""} {
      fail "tie: $name/$pin is open, not on a tie-low net of island $island"
    } elseif {![regexp "^spare_${island}_tielo_net_\[01\]$" $net]} {
      fail "tie: $name/$pin is on $net, not on a tie-low net of island $island"
    }
  }
  foreach iterm [signal_iterms $inst OUTPUT] {
    if {[net_name $iterm] ne ""} {
      fail "tie: $name/[[$iterm getMTerm] getName] drives [net_name $iterm], not open"
    }
  }
}

# Each tie net is driven by its own tie cell and feeds its own island
foreach island $island_names {
  foreach index {0 1} {
    set tie_net spare_${island}_tielo_net_$index
    set net [$block findNet $tie_net]
    set driver_name spare_${island}_tielo_$index
    if {$net eq "NULL"} {
      if {![dict exists $used $driver_name]} {
        fail "tie: no net $tie_net"
      }
      continue
    }
    set drivers {}
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      if {[$iterm isOutputSignal]} {
        lappend drivers $inst_name
      } elseif {![dict exists $used $driver_name] && ![dict exists $used $inst_name]
                && ![string match spare_${island}_* $inst_name]} {
        fail "tie: $tie_net feeds $inst_name/[[$iterm getMTerm] getName], outside island $island"
      }
    }
    if {[llength [$net getBTerms]]} {
      fail "tie: $tie_net reaches a port"
    }
    if {$drivers ne [list $driver_name]} {
      fail "tie: $tie_net is driven by [expr {[llength $drivers] ? [join $drivers {, }] : {nothing}}], not $driver_name"
    }
    if {![llength $used_patterns] && ![$net isDoNotTouch]} {
      fail "dont_touch: net $tie_net is not dont_touch"
    }
  }
}

# ======================================================================
# Flip-flop clocks and scan
# ======================================================================

# Back from a clock pin to a port, through buffers and inverters only
proc clock_trace {iterm} {
  set net [$iterm getNet]
  set path {}
  while {$net ne "NULL" && [llength $path] < 64} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $path]
    }
    set drivers {}
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        lappend drivers $other
      }
    }
    if {[llength $drivers] != 1} {
      return [list "" $path "[$net getName] has [llength $drivers] drivers"]
    }
    set inst   [[lindex $drivers 0] getInst]
    set master [[$inst getMaster] getName]
    lappend path [$inst getName]
    if {![regexp {^(BUF|INV|HB\d|CKINV|CKBUF)} $master]} {
      return [list "" $path "[$inst getName] ($master) is neither a buffer nor an inverter"]
    }
    set inputs [signal_iterms $inst INPUT]
    if {[llength $inputs] != 1} {
      return [list "" $path "[$inst getName] ($master) has [llength $inputs] inputs"]
    }
    set net [[lindex $inputs 0] getNet]
  }
  return [list "" $path "the trace ends without a port"]
}

put_line ""
put_line "Spare flip-flops"
put_line [format "  %-22s %-22s %-9s %6s" Cell Master Clock Levels]
set scan_pins [dict create]
foreach inst [$block getInsts] {
  foreach pin {SI SE} {
    set iterm [$inst findITerm $pin]
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      dict set scan_pins [[$iterm getNet] getName] [$inst getName]/$pin
    }
  }
}
foreach {name inst} $spares {
  set master [[$inst getMaster] getName]
  if {[string match *_dff_* $name]} {
    if {$master ne $flop || [string match SDF* $master]} {
      fail "scan: $name is a $master, not a non-scan $flop"
    }
    set clock_pin [$inst findITerm CLK]
    if {$clock_pin eq "NULL"} {
      fail "clock: $name has no CLK pin"
    } else {
      lassign [clock_trace $clock_pin] port path problem
      set want [expr {[string match spare_ring_* $name] ? "ring_clk" : "clk"}]
      put_line [format "  %-22s %-22s %-9s %6d" $name $master [expr {$port eq "" ? "-" : $port}] [llength $path]]
      if {$port eq ""} {
        fail "clock: $name reaches no port: $problem"
      } elseif {$port ne $want} {
        fail "clock: $name is clocked from $port, not $want"
      }
    }
  }

  # No spare pin on a scan port, link or enable. A spare in use may share
  # a logic net with a chain's link.
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
      continue
    }
    set connected [$net getName]
    set port_names [lmap bterm [$net getBTerms] {$bterm getName}]
    if {[regexp {^(scan_in|scan_out|scan_en|scan_link_)} $connected]
        || [lsearch -regexp $port_names {^(scan_in|scan_out|scan_en)}] >= 0} {
      fail "scan: $name/[[$iterm getMTerm] getName] is on scan net $connected"
    } elseif {[dict exists $scan_pins $connected] && ![dict exists $used $name]} {
      fail "scan: $name/[[$iterm getMTerm] getName] is on $connected, which reaches [dict get $scan_pins $connected]"
    }
  }
}

finish
