# ----------------------------------------------------------------------
# scan_stitch.tcl    Scan chains by location, west to east
# ----------------------------------------------------------------------

set block [ord::get_db_block]

# The pins are placed with the floorplan, so the flow skips its first
# placement. One is made here, since the chains follow cell locations.
global_placement -skip_io -density [place_density_with_lb_addon]

# The clock port behind a clock pin, through clock gates and buffers
proc clock_source {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq "NULL"} {
      break
    }
    set inst  [$driver getInst]
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    set net [$input getNet]
  }
  return ""
}

proc location {inst} {
  lassign [$inst getLocation] x y
  list $inst $x $y
}

# ======================================================================
# Scan flops by clock domain
# ======================================================================

set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  switch [clock_source [$inst findITerm CLK]] {
    clk      { lappend core_flops [location $inst] }
    ring_clk { lappend ring_flops [location $inst] }
    default  { utl::error FLW 903 "[$inst getName] is clocked by neither clk nor ring_clk" }
  }
}

# ======================================================================
# Chain order
# ======================================================================

# The clk domain is cut into horizontal bands of equal count, south to
# north, and each band is run west to east. The ring domain is one chain.
set core_chains $::env(SCAN_CLK_CHAINS)
set by_height   [lsort -integer -index 2 $core_flops]
set count       [llength $by_height]
set chains      {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set first [expr {$chain * $count / $core_chains}]
  set last  [expr {($chain + 1) * $count / $core_chains - 1}]
  lappend chains [lsort -integer -index 1 [lrange $by_height $first $last]]
}
lappend chains [lsort -integer -index 1 $ring_flops]

# A chain must not end on a synchronizer's first stage, whose output
# would then reach a port. The last other flop is moved to the end.
set ordered {}
foreach chain $chains {
  set flops [lmap entry $chain {lindex $entry 0}]
  set end   [expr {[llength $flops] - 1}]
  while {$end >= 0 && [string match *first_stage* [[lindex $flops $end] getName]]} {
    incr end -1
  }
  if {$end < 0} {
    utl::error FLW 904 "a scan chain holds only synchronizer first stages"
  }
  set tail  [lindex $flops $end]
  set flops [concat [lreplace $flops $end $end] [list $tail]]
  lappend ordered $flops
}

# Release 1.6 starts each chain on the flop nearest its scan_in pin and
# ends it on the flop nearest its scan_out pin, since the scan ports carry
# the digest budgets in func and the chain ends are port registers
proc nearest {flops port} {
  set box  [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
  set px   [expr {([$box xMin] + [$box xMax]) / 2}]
  set py   [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach flop $flops {
    lassign [$flop getLocation] x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $flop
      set best_distance $distance
    }
  }
  return $best
}

if {[env_var_or_empty SCAN_ENDS_AT_PINS] eq "1"} {
  set index 0
  set placed {}
  foreach flops $ordered {
    set ends  [lmap flop $flops {
      if {[string match *first_stage* [$flop getName]]} continue
      set flop
    }]
    set tail  [nearest $ends [$block findBTerm "scan_out\[$index\]"]]
    set body  [lsearch -all -inline -not -exact $flops $tail]
    set head  [nearest $body [$block findBTerm "scan_in\[$index\]"]]
    lappend placed [concat [list $head] [lsearch -all -inline -not -exact $body $head] [list $tail]]
    incr index
  }
  set ordered $placed
}

# ======================================================================
# Stitch
# ======================================================================

set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach flops $ordered {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_link_[$flop getName]"]
      $output connect $previous
    }
  }

  # The port was tied low in the RTL; the tie goes once it drives nothing
  set port [$block findBTerm "scan_out\[$index\]"]
  set tied [$port getNet]
  $port disconnect
  $port connect $previous
  if {[llength [$tied getBTerms]] == 0} {
    foreach iterm [$tied getITerms] {
      if {[$iterm isOutputSignal] && [llength [$tied getITerms]] == 1} {
        odb::dbInst_destroy [$iterm getInst]
      }
    }
    if {[llength [$tied getITerms]] == 0} {
      odb::dbNet_destroy $tied
    }
  }

  puts $report [format "chain %2d  %4d flops  %s .. %s" $index [llength $flops] \
    [[lindex $flops 0] getName] [[lindex $flops end] getName]]
  incr index
}
close $report

puts "Scan stitch: [llength $core_flops] clk flops in $core_chains chains, [llength $ring_flops] ring_clk flops in one"
