# ----------------------------------------------------------------------
# eco_route.tcl    Metal ECO route of the changed nets alone
# ----------------------------------------------------------------------

# ======================================================================
# Technology, cells and the patched layout
# ======================================================================

# Held wires crash the router in a session that starts from the
# database, so this one starts from the DEF
source [file join [file dirname [info script]] read_layout.tcl]

set block [ord::get_db_block]

# ======================================================================
# Changed nets
# ======================================================================

set changed [dict create]
set list_file [open $::env(ECO_NETS)]
foreach line [split [read $list_file] "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string index $name 0] eq "#"} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 940 "eco_route: changed net $name is not in the layout"
  }
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    utl::error FLW 941 "eco_route: changed net $name is a special or supply net"
  }
  dict set changed $name $net
}
close $list_file
if {[dict size $changed] == 0} {
  utl::error FLW 942 "eco_route: no changed nets in $::env(ECO_NETS)"
}

# ======================================================================
# Held nets
# ======================================================================

# The router moves regular wires that are in its way, whatever their
# wire type or dont_touch. Each other net becomes special, with its
# wire shapes copied one to one into special boxes, which the router
# treats as fixed metal.
proc hold_net {net} {
  set count 0
  set wire [$net getWire]
  $net setSpecial
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set shapes [odb::dbWireShapeItr]
  set shape [odb::dbShape]
  $shapes begin $wire
  while {[$shapes next $shape]} {
    if {[$shape isVia]} {
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      lassign [$shape getViaXY] x y
      odb::dbSBox_create $swire $via $x $y NONE
    } else {
      odb::dbSBox_create $swire [$shape getTechLayer] \
        [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
    }
    incr count
  }
  odb::dbWire_destroy $wire
  return $count
}

proc held_boxes {} {
  global block changed
  set count 0
  foreach net [$block getNets] {
    if {[dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      incr count [llength [$swire getWires]]
    }
  }
  return $count
}

set held        0
set held_shapes 0
set unwired     0
foreach net [$block getNets] {
  if {[dict exists $changed [$net getName]] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$net isSpecial]} {
    utl::error FLW 943 "eco_route: net [$net getName] is already special"
  }
  if {[$net getWire] eq "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr unwired
  }
  incr held_shapes [hold_net $net]
  incr held
}
puts "ECO route held nets: $held, with $held_shapes wire shapes, $unwired of them with pins but no wire"

# Old wiring of the changed nets
foreach net [dict values $changed] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "ECO route changed nets: [dict size $changed]"

# ======================================================================
# M7 reservation
# ======================================================================

# The signed-off DEF carries no obstructions, so the flow's own
# reservation is made again before routing
source [file join [file dirname [info script]] reserve_m7.tcl]

# ======================================================================
# Routing
# ======================================================================

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)

global_route -congestion_report_file $::env(ECO_REPORTS)/eco_route_congestion.rpt -verbose

set drc_report $::env(ECO_REPORTS)/eco_route_drc.rpt
file delete $drc_report
detailed_route -output_drc $drc_report \
  -bottom_routing_layer $::env(MIN_ROUTING_LAYER) \
  -top_routing_layer $::env(MAX_ROUTING_LAYER) \
  -verbose 1

# ======================================================================
# Route checks
# ======================================================================

# An empty or missing report counts as clean only if the router wrote
# one, so a missing file fails
if {![file exists $drc_report]} {
  utl::error FLW 944 "eco_route: the router wrote no violation report"
}
set report [open $drc_report]
set violations [regexp -all -line {^\s*violation type:} [read $report]]
close $report
puts "ECO route violations: $violations"
if {$violations > 0} {
  utl::error FLW 945 "eco_route: $violations violations left, see $drc_report"
}

set unrouted {}
foreach {name net} $changed {
  set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
  if {$pins > 1 && [$net getWire] eq "NULL"} {
    lappend unrouted $name
  }
}
if {[llength $unrouted] > 0} {
  utl::error FLW 946 "eco_route: changed nets left without wire: $unrouted"
}

set after [held_boxes]
if {$after != $held_shapes} {
  utl::error FLW 947 "eco_route: held shapes changed from $held_shapes to $after"
}
puts "ECO route held shapes after routing: $after"

write_def $::env(ECO_ROUTED_DEF)
