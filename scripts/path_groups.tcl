# ----------------------------------------------------------------------
# path_groups.tcl    Worst slack of each path group at one corner
# ----------------------------------------------------------------------

set mode    $::env(MODE)
set corner  $::env(CORNER)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

# ======================================================================
# Libraries, layout, parasitics and constraints
# ======================================================================

# The grade's timer settings come with its period. Without it the SDC
# falls back to 889 ps, and every clk path reads 89 ps more slack.
if {[info exists ::env(TIMER_TCL)] && ![info exists ::env(CLK_PERIOD_PS)]} {
  puts "FAIL TIMER_TCL gives the grade's timer settings, but CLK_PERIOD_PS is not set"
  exit 1
}

source flow/corner_libraries.tcl
source flow/read_layout.tcl
read_parasitics

set ::clock_tree_built 1
source constraints/corregidor_mhe_$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# The port budgets of the SDC leave reduced net models behind
read_parasitics

# ======================================================================
# Groups
# ======================================================================

# A group holds endpoint pins or ports (to), or startpoint cells or
# ports (from). A path belongs to the group of its startpoint where one
# holds it, and otherwise to that of its endpoint. An endpoint named by
# two endpoint groups belongs to the first below, and a scan link to the
# scan group whatever the group of the register that starts it.
set groups {}

proc group {name side args} {
  dict set ::groups $name [list $side $args]
}

# Lane loop, by the stage whose register ends the path. The RTL adds the
# product in stage 3, forms u in stage 5 and folds in stages 7 and 8.
group "lane 1 operand select"    to pins {g_lane[*].u_lane.u_mult.a_q[*]*/D g_lane[*].u_lane.u_mult.neg_q[*]*/D
                                          g_lane[*].u_lane.u_mult.one_q[*]*/D g_lane[*].u_lane.u_mult.two_q[*]*/D}
group "lane 2 partial products"  to pins {g_lane[*].u_lane.u_mult.rows_q[*]*/D}
group "lane 3 product"           to pins {g_lane[*].u_lane.u_mult.product_q[*]*/D}
group "lane 4 reduction factor"  to pins {g_lane[*].u_lane.u_mult.factor_q[*]*/D g_lane[*].u_lane.u_mult.high_q[*]*/D
                                          g_lane[*].u_lane.u_mult.carry_q[*]*/D}
group "lane 5 reduced u, base"  to pins {g_lane[*].u_lane.u_mult.u[*]*/D g_lane[*].u_lane.u_fold.offset_base_q[*]*/D
                                          g_lane[*].u_lane.u_fold.shift_add_q*/D g_lane[*].u_lane.u_fold.shift_sub_q*/D
                                          g_lane[*].u_lane.u_fold.plain_sub_q*/D}
group "lane 6 step sum"          to pins {g_lane[*].u_lane.u_fold.w_q[*]*/D}
group "lane 7 fold sum"          to pins {g_lane[*].u_lane.u_fold.v_q[*]*/D}
group "lane 8 select, writeback" to pins {g_lane[*].u_lane.g_slot[*].x[*]*/D g_lane[*].u_lane.g_slot[*].y[*]*/D
                                          g_lane[*].u_lane.g_slot[*].acc[*]*/D g_lane[*].u_lane.g_slot[*].x3[*]*/D
                                          g_lane[*].u_lane.ctx_wr_data[*]*/D}
group "lane control"             to pins {g_lane[*].u_lane.u_control.*/D}

# Release 1.4 keeps the offset gate's lane flag beside the lane control
if {[llength [get_cells -quiet {g_lane[*].u_lane.offset_used*}]] > 0} {
  group "lane offset flag"       to pins {g_lane[*].u_lane.offset_used*/D}
}

# Other units
group "linear layer"             to pins {u_linear.*/D}
group "sequencer, tree walk"     to pins {u_sequencer.*/D}
group "input unit"               to pins {u_din.*/D}
group "output unit"              to pins {u_dout.*/D}
group "clock gate enables"       to pins {*/ENA}

# Memories, from the macro's clock and to its inputs
foreach {label macro} {
  u_leaf0      u_leaf_buffer.u_leaf0.u_macro
  u_leaf1      u_leaf_buffer.u_leaf1.u_macro
  u_level0     u_level_buffer.u_level0.u_macro
  u_level1     u_level_buffer.u_level1.u_macro
  u_ctx_input  u_ctx.u_ctx_input.u_macro
  u_ctx_result u_ctx.u_ctx_result.u_macro
} {
  group "$label read"  from cells [list $macro]
  group "$label write" to pins [list $macro/*]
}

# Ports
group "din"                      from ports {din_valid din_data[*]}
group "din_ready"                to ports {din_ready}
group "dout"                     to ports {dout_valid dout_data[*]}
group "dout_ready load, pop"     from ports {dout_ready}
group "ring in"                  from ports {ring_in_valid ring_in_data[*]}
group "ring out"                 to ports {ring_out_valid ring_out_data[*]}

# Crossings, as bounded by set_max_delay in the SDC
group "crossings"                to pins {u_ring_node.u_run_sync.first_stage*/D u_ring_node.u_size_sync.first_stage*/D
                                          u_ring_node.u_subtree_sync.first_stage*/D u_ring_node.u_busy_sync.first_stage*/D
                                          u_ring_node.u_error_sync.first_stage*/D}
group "ring node"                to pins {u_ring_node.*/D}

# Resets, into the synchronizers and from them through the distribution
# registers
group "reset pins"               from ports {rst_n ring_rst_n}
group "synchronous reset"        from cells {u_core_rst_sync.*_stage* u_ring_rst_sync.*_stage* u_ring_rst_core_sync.*_stage*
                                             rst_din* rst_dout* rst_lane[*]* rst_linear* rst_sequencer*}

# Scan chains and their ports, in every mode
group "scan chains"              to pins {*/SI}
group "scan_in"                  from ports {scan_in[*]}
group "scan_out"                 to ports {scan_out[*]}

# Registers of the buffer wrappers that no unit group takes
group "other"                    to pins {u_leaf_buffer.rd_bank_last*/D u_level_buffer.bank_last*/D}

if {[info exists ::env(GROUP_CHANGES)]} {
  source $::env(GROUP_CHANGES)
}

# ======================================================================
# Objects of each group
# ======================================================================

set failed 0
set endpoint_group [dict create]
set start_group    [dict create]

proc find {side kind pattern} {
  switch $side,$kind {
    to,pins {
      set found {}
      foreach pin [get_pins -quiet -filter "direction == input" $pattern] {
        if {![get_property $pin is_clock]} {
          lappend found $pin
        }
      }
      return $found
    }
    to,ports   { return [get_ports -quiet $pattern] }
    from,cells { return [get_cells -quiet $pattern] }
    from,ports { return [get_ports -quiet $pattern] }
  }
  error "unknown group kind $side $kind"
}

dict for {name definition} $groups {
  lassign $definition side lists
  set objects {}
  foreach {kind patterns} $lists {
    foreach pattern $patterns {
      set found [find $side $kind $pattern]
      if {[llength $found] == 0} {
        puts "FAIL group $name: $pattern matches nothing"
        set failed 1
      }
      lappend objects {*}$found
    }
  }

  set owned 0
  foreach object $objects {
    set object_name [get_full_name $object]
    if {$side eq "to"} {
      if {![dict exists $endpoint_group $object_name]} {
        dict set endpoint_group $object_name $name
        incr owned
      }
    } elseif {[dict exists $start_group $object_name]} {
      puts "FAIL group $name: $object_name already starts [dict get $start_group $object_name]"
      set failed 1
    } else {
      dict set start_group $object_name $name
      incr owned
    }
  }
  if {[llength $objects] && !$owned} {
    puts "FAIL group $name: an earlier group holds every endpoint"
    set failed 1
  }
  if {$side eq "from" && $owned} {
    group_path -name $name -from $objects
  }
}
if {$failed} {
  exit 1
}

# Startpoints that no startpoint group holds
set start_cells [dict create]
dict for {object_name name} $start_group {
  foreach cell [get_cells -quiet $object_name] {
    dict set start_cells [get_full_name $cell] 1
  }
}
set other_starts {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $start_cells [get_full_name [get_cells -of_objects $pin]]]} {
    lappend other_starts $pin
  }
}
foreach port [all_inputs] {
  if {![dict exists $start_group [get_full_name $port]]} {
    lappend other_starts $port
  }
}

# ======================================================================
# Path ends
# ======================================================================

set limit 1000000
set worst [dict create]

# Slack agreement between searches, in ps, well below the tables' 0.1 ps
set slack_tolerance 0.01

proc record {check name path_end} {
  set endpoint [get_full_name [get_property $path_end endpoint]]
  set slack    [get_property $path_end slack]
  set key      [list $check $name $endpoint]
  if {![dict exists $::worst $key] || $slack < [lindex [dict get $::worst $key] 1]} {
    dict set ::worst $key [list [get_full_name [get_property $path_end startpoint]] $slack]
  }
}

foreach {check delay} {setup max hold min} {
  dict for {name definition} $groups {
    if {[lindex $definition 0] ne "from"} {
      continue
    }
    foreach path_end [find_timing_paths -path_group [list $name] -path_delay $delay \
                        -group_path_count $limit -endpoint_path_count 1] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      set scan_link [expr {![get_property [get_property $path_end startpoint] is_port] &&
                           [dict exists $endpoint_group $endpoint] &&
                           [dict get $endpoint_group $endpoint] eq "scan chains"}]
      if {$scan_link} {
        record $check "scan chains" $path_end
      } else {
        record $check $name $path_end
      }
    }
  }

  set unclaimed {}
  foreach path_end [find_timing_paths -from $other_starts -path_delay $delay \
                      -group_path_count $limit -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    if {[dict exists $endpoint_group $endpoint]} {
      record $check [dict get $endpoint_group $endpoint] $path_end
    } else {
      lappend unclaimed "$endpoint from [get_full_name [get_property $path_end startpoint]]"
    }
  }
  if {[llength $unclaimed]} {
    puts "FAIL $check: [llength $unclaimed] path ends in no group, for example"
    foreach line [lrange [lsort -unique $unclaimed] 0 9] {
      puts "  $line"
    }
    set failed 1
  }

  # The groups together must hold every timed endpoint at its own worst
  # slack, so that no startpoint escapes both lists. Two searches of one
  # endpoint can differ in the last digits: two sessions of the same
  # layout and parasitics gave one shift path 9263.840 and 9263.832 ps.
  set grouped [dict create]
  dict for {key value} $worst {
    lassign $key key_check name endpoint
    if {$key_check eq $check} {
      set slack [lindex $value 1]
      if {![dict exists $grouped $endpoint] || $slack < [dict get $grouped $endpoint]} {
        dict set grouped $endpoint $slack
      }
    }
  }
  set timed 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count $limit -endpoint_path_count 1] {
    set endpoint [get_full_name [get_property $path_end endpoint]]
    set slack    [get_property $path_end slack]
    incr timed
    if {![dict exists $grouped $endpoint]} {
      puts "FAIL $check: $endpoint is timed but no group holds it"
      set failed 1
    } elseif {$slack < [dict get $grouped $endpoint] - $slack_tolerance} {
      puts "FAIL $check: $endpoint has [format %.3f $slack] ps, its groups [format %.3f [dict get $grouped $endpoint]] ps"
      set failed 1
    }
  }
  puts "Path groups: $check, [dict size $grouped] endpoints grouped, $timed path ends timed"
}

# Hold may be false on a whole group, setup never
set timed_groups [dict create]
dict for {key value} $worst {
  if {[lindex $key 0] eq "setup"} {
    dict set timed_groups [lindex $key 1] 1
  }
}
foreach name [dict keys $groups] {
  if {![dict exists $timed_groups $name]} {
    puts "FAIL group $name: no setup path is timed"
    set failed 1
  }
}
if {$failed} {
  exit 1
}

set lines {}
lappend lines "# mode $mode, corner $corner"
lappend lines "# layout [file tail $layout], parasitics $::parasitics"
lappend lines "# periods [join [lmap clock [all_clocks] {format "%s %g ps" [get_name $clock] [get_property $clock period]}] {, }]"
lappend lines "# registers with an asynchronous pin: [llength [all_registers -async_pins]]"
dict for {name definition} $groups {
  lappend lines "# group\t$name\t[lindex $definition 0]"
}
lappend lines "# check\tgroup\tendpoint\tstartpoint\tslack_ps"
dict for {key value} $worst {
  lappend lines [format "%s\t%s\t%s\t%s\t%.3f" {*}$key {*}$value]
}

set channel [open $::env(REPORT_FILE) w]
puts $channel [join $lines \n]
close $channel
puts "Path groups: [dict size $worst] rows of [dict size $groups] groups written, $mode $corner"

# ======================================================================
# Worst setup path of each group, in parts
# ======================================================================

# The data path comes from the path's points, at full precision. The
# clock and check rows come from its report, because no method of a
# path end gives the uncertainty or the pessimism removed.
if {[info exists ::env(PATHS_FILE)]} {
  set group_worst [dict create]
  dict for {key value} $worst {
    lassign $key check name endpoint
    if {$check eq "setup" && (![dict exists $group_worst $name] ||
                              [lindex $value 1] < [lindex [dict get $worst [dict get $group_worst $name]] 1])} {
      dict set group_worst $name $key
    }
  }

  set lines {}
  lappend lines "# mode $mode, corner $corner"
  lappend lines [join {"# group" endpoint startpoint slack_ps period_ps skew_ps crpr_ps launch_ps rvt_ps lvt_ps slvt_ps
                       wire_ps setup_ps uncertainty_ps cells lvt_cells slvt_cells} \t]
  foreach name [dict keys $groups] {
    set key [dict get $group_worst $name]
    set endpoint [lindex $key 2]
    lassign [dict get $worst $key] startpoint slack

    # Path
    if {[llength [get_ports -quiet $startpoint]]} {
      set selection [list -from [get_ports $startpoint]]
    } else {
      set selection [list -through [get_pins $startpoint]]
    }
    lappend selection -to [concat [get_pins -quiet $endpoint] [get_ports -quiet $endpoint]]
    set path_end [lindex [find_timing_paths -path_delay max {*}$selection] 0]
    if {$path_end eq "" || abs([get_property $path_end slack] - $slack) > $slack_tolerance} {
      puts "FAIL group $name: no path from $startpoint to $endpoint at $slack ps"
      exit 1
    }
    set path_slack [get_property $path_end slack]
    set points [lmap point [get_property $path_end points] {
      list [get_property $point pin] [get_property $point arrival]
    }]

    # The report searches again, which frees the path end
    with_output_to_variable text [list report_checks -path_delay max -format full -digits 3 {*}$selection]

    # Clock and check rows
    set launch_edge     0.0
    set launch_latency  0.0
    set port_time       {}
    set capture_edge    {}
    set capture_latency 0.0
    set crpr            0.0
    set uncertainty     0.0
    set setup           {}
    set arrival         {}
    set required        {}
    set printed_slack   {}
    foreach line [split $text \n] {
      if {[regexp {^\s*(-?[0-9.]+)\s+(-?[0-9.]+)\s+(.*\S)\s*$} $line -> delay time label]} {
        if {$arrival eq ""} {
          switch -regexp -- $label {
            {^clock \S+ \((rise|fall) edge\)$} { set launch_edge $time }
            {^clock network delay }             { set launch_latency $delay }
            {^[v^] \S+ \(in\)$} {
              if {[lindex [split $label] 1] eq $startpoint} {
                set port_time $time
              }
            }
          }
        } elseif {$required eq ""} {
          switch -regexp -- $label {
            {^clock \S+ \((rise|fall) edge\)$} -
            {^max_delay$}                         { set capture_edge $time }
            {^clock network delay }               { set capture_latency $delay }
            {^clock uncertainty$}                 { set uncertainty [expr {-$delay}] }
            {^clock reconvergence pessimism$}     { set crpr $delay }
            {^(library setup|clock gating setup) time$} -
            {^output external delay$}             { set setup [expr {-$delay}] }
            default {
              puts "FAIL group $name: unknown row in the path report: $line"
              exit 1
            }
          }
        }
      } elseif {[regexp {^\s*(-?[0-9.]+)\s+(.*\S)\s*$} $line -> time label]} {
        switch -regexp -- $label {
          {^data arrival time$}  { if {$arrival eq ""} { set arrival $time } }
          {^data required time$} { if {$required eq ""} { set required $time } }
          {^slack }              { lappend printed_slack $time }
        }
      }
    }
    if {$arrival eq "" || $required eq "" || $capture_edge eq "" || $setup eq "" || [llength $printed_slack] != 1 ||
        abs($printed_slack - $slack) > $slack_tolerance} {
      puts "FAIL group $name: the path report from $startpoint to $endpoint was not read"
      puts $text
      exit 1
    }

    # Data path from its points. Their arrivals keep the launch clock's
    # latency where a max_delay ignores it, and the report's do not.
    set offset [expr {[lindex $points end 1] - $arrival}]
    set origin [expr {$launch_edge + $launch_latency}]
    lassign [lindex $points 0] first first_time
    if {[get_property $first is_port]} {
      if {$port_time eq ""} {
        puts "FAIL group $name: no row for port $startpoint in the path report"
        exit 1
      }
      set previous $port_time
    } elseif {[get_property $first direction] eq "output"} {
      set previous [expr {$first_time - $offset}]
    } else {
      puts "FAIL group $name: the path starts at input pin [get_full_name $first]"
      exit 1
    }
    set launch [expr {$previous - $origin}]
    set delay [dict create R 0.0 L 0.0 SL 0.0]
    set count [dict create R 0 L 0 SL 0]
    set wire 0.0
    set previous_pin $first
    foreach point [lrange $points 1 end] {
      lassign $point pin time
      set time [expr {$time - $offset}]
      set cell [get_cells -of_objects $pin]
      if {![get_property $pin is_port] && [get_property $pin direction] eq "output" &&
          ![get_property $previous_pin is_port] && [get_cells -of_objects $previous_pin] eq $cell} {
        set master [get_property $cell ref_name]
        if {![regexp {_(R|L|SL)$} $master -> vt]} {
          puts "FAIL group $name: no Vt class for $master"
          exit 1
        }
        dict set delay $vt [expr {[dict get $delay $vt] + $time - $previous}]
        dict incr count $vt
      } else {
        set wire [expr {$wire + $time - $previous}]
      }
      set previous $time
      set previous_pin $pin
    }

    lappend lines [format "%s\t%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%.3f\t%d\t%d\t%d" \
                     $name $endpoint $startpoint $path_slack [expr {$capture_edge - $launch_edge}] \
                     [expr {$capture_latency - $launch_latency}] $crpr $launch \
                     [dict get $delay R] [dict get $delay L] [dict get $delay SL] $wire $setup $uncertainty \
                     [expr {[dict get $count R] + [dict get $count L] + [dict get $count SL]}] \
                     [dict get $count L] [dict get $count SL]]
  }

  set channel [open $::env(PATHS_FILE) w]
  puts $channel [join $lines \n]
  close $channel
  puts "Path groups: worst setup path of [llength [dict keys $groups]] groups in parts, $mode $corner"
}
