# ----------------------------------------------------------------------
# scan_swap.tcl    Every flip-flop to its scan twin
# ----------------------------------------------------------------------

set db          [ord::get_db]
set block       [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

# DFFHQNxN and SDFHxN share D, CLK and QN; the scan twin adds SE and SI.
# The master can't be swapped across unlike pins, so each flop is made
# again under its own name. SI stays open until the chains are stitched.
# Flops that the floorplan's repair moved to LVT or SLVT return to RVT.
set swapped 0
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $cell -> drive]} {
    continue
  }

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set twin [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_R] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  incr swapped
}

set left {}
foreach inst [$block getInsts] {
  set cell [[$inst getMaster] getName]
  if {[string match DFF* $cell]} {
    dict incr left $cell
  }
}
if {[dict size $left] > 0} {
  utl::error FLW 902 "flip-flops without a scan twin: $left"
}

# Exceptions on the old flops went with them: read the constraints again
read_sdc $::env(FLOW_SDC)

puts "Scan swap: $swapped flip-flops"
