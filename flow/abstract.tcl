# ----------------------------------------------------------------------
# abstract.tcl    LEF abstract with the reserved M7 tracks free
# ----------------------------------------------------------------------

read_db $::env(ODB_FILE)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]
set m7    [[ord::get_db_tech] findLayer M7]
set half  [expr {[$m7 getWidth] / 2}]

# The reserved tracks are held by obstructions in the database. They
# go before the abstract is written, or it would block them for the top.
set reserved {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7} {
    lappend reserved [list [$box xMin] [$box xMax]]
  }
  odb::dbObstruction_destroy $obstruction
}
if {[llength $reserved] == 0} {
  utl::error FLW 907 "the database holds no reserved M7 track"
}

write_abstract_lef -bloat_occupied_layers $::env(LEF_FILE)

# ======================================================================
# M7 obstruction
# ======================================================================

# Every occupied layer is blocked over the whole die. On M7 the block
# may only use the two tracks of three that are not reserved, so the
# obstruction covers each run of those tracks and stops one spacing
# short of the reserved wire beside it.
set runs {}
set first ""
set index 0
set tracks [[$block findTrackGrid $m7] getGridX]
foreach x $tracks {
  if {$index % 3 == 0} {
    if {$first ne ""} {
      lappend runs [list [expr {$first - $half}] [expr {$last + $half}]]
      set first ""
    }
  } else {
    if {$first eq ""} {
      set first $x
    }
    set last $x
  }
  incr index
}
if {$first ne ""} {
  lappend runs [list [expr {$first - $half}] [$die xMax]]
}

set rects {}
foreach run $runs {
  lassign $run x0 x1
  lappend rects [format "     RECT  %.3f %.3f %.3f %.3f ;" [expr {double($x0) / $dbu}] \
    [expr {double([$die yMin]) / $dbu}] [expr {double($x1) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
}

set channel [open $::env(LEF_FILE)]
set text [read $channel]
close $channel

set whole [format {(\n\s*LAYER M7 ;\n)\s*RECT\s+0 0 %s %s ;\n} \
  [string trimright [string trimright [format %.3f [expr {double([$die xMax]) / $dbu}]] 0] .] \
  [string trimright [string trimright [format %.3f [expr {double([$die yMax]) / $dbu}]] 0] .]]
if {[regsub $whole $text "\\1[join $rects \n]\n" text] != 1} {
  utl::error FLW 909 "abstract: no whole-die M7 obstruction to replace"
}

set channel [open $::env(LEF_FILE) w]
puts -nonewline $channel $text
close $channel

# ======================================================================
# Check
# ======================================================================

# No M7 shape of the abstract may come nearer a reserved wire than the
# layer's spacing
set spacing [$m7 getSpacing]
set layer ""
set shapes 0
set blocked 0
foreach line [split $text \n] {
  if {[regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
    continue
  }
  if {$layer ne "M7" || ![regexp {^\s*RECT\s+(?:MASK\s+\d+\s+)?(\S+)\s+\S+\s+(\S+)\s+\S+\s*;} $line -> x0 x1]} {
    continue
  }
  incr shapes
  set x0 [expr {round($x0 * $dbu)}]
  set x1 [expr {round($x1 * $dbu)}]
  foreach track $reserved {
    lassign $track low high
    if {$x0 < $high + $spacing && $low - $spacing < $x1} {
      incr blocked
      break
    }
  }
}
if {$shapes == 0 || $blocked > 0} {
  utl::error FLW 908 "abstract: $blocked of $shapes M7 shapes come within spacing of a reserved track"
}
puts "Abstract: $shapes M7 shapes, none within spacing of the [llength $reserved] reserved tracks"
