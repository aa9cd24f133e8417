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

# Buffers between the port and the trunk, where a tree comes out earlier
# than the arrival that the top level is balanced to
set index 0
foreach master_name [env_var_or_empty CLK_ROOT_BUFFERS] {
  set port_net [[$block findBTerm clk] getNet]
  set loads {}
  foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] clkbuf_root_delay_$index]
  set net    [odb::dbNet_create $block clknet_root_delay_$index]
  $net setSigType CLOCK
  $buffer setLocation {*}[[[lindex $loads 0] getInst] getLocation]
  $buffer setPlacementStatus PLACED
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$buffer findITerm A] connect $port_net
  [$buffer findITerm Y] connect $net
  puts "Clock root: [$buffer getName] $master_name"
  incr index
}

source [file join [file dirname [info script]] cts_repair.tcl]
