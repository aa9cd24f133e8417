# ----------------------------------------------------------------------
# cts_1250.tcl    Trunk of the 1.25 GHz grade's clk tree
# ----------------------------------------------------------------------

# The top level balances its fabric to the block's mean clk arrival,
# so the grade must keep 1.0's. The tree builder gave the grade a
# tighter tree than 1.0's but 10 ps later at SS. The trunk that every
# clk sink shares (the root buffer and the level below it) takes the
# strongest buffer, which moves every sink earlier by the same amount.
set block [ord::get_db_block]
set trunk_master [[ord::get_db] findMaster $::env(CLK_TRUNK_BUFFER)]
set trunk_levels $::env(CLK_TRUNK_LEVELS)

set nets [list [[$block findBTerm clk] getNet]]
for {set level 0} {$level < $trunk_levels} {incr level} {
  set next {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
        continue
      }
      puts "Clock trunk: level $level [$inst getName] [[$inst getMaster] getName] -> [$trunk_master getName]"
      $inst swapMaster $trunk_master
      lappend next [[$inst findITerm Y] getNet]
    }
  }
  if {[llength $next] == 0} {
    utl::error FLW 930 "no clk tree buffer at trunk level $level"
  }
  set nets $next
}

source [file join [file dirname [info script]] cts_repair.tcl]
