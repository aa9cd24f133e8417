# ----------------------------------------------------------------------
# cts.tcl    SRAM clock pins off the tree builder, clock wire RC
# ----------------------------------------------------------------------

# The tree builder would put the six macros on a tree of their own,
# clocked well before the flops. Their clock pins are taken off here and
# joined to the register tree once it is built.
set block [ord::get_db_block]
set ::memory_clock_pins {}
foreach port {clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      lappend ::memory_clock_pins [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] $port]
      $iterm disconnect
    }
  }
}
puts "Clock tree: [llength $::memory_clock_pins] macro clock pins held back"

set_wire_rc -clock -layer M5
