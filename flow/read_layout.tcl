# ----------------------------------------------------------------------
# read_layout.tcl    Layout from the database or from its DEF
# ----------------------------------------------------------------------

# The timer settings of the grade's flow, where the caller gives them
if {[info exists ::env(TIMER_TCL)]} {
  source $::env(TIMER_TCL)
}

# A DEF goes with a timer that can't read the layout tool's database
if {[info exists ::env(DEF_FILE)]} {
  set lef_dir $::env(PLATFORM_DIR)/lef
  read_lef $lef_dir/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $lef_dir/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $lef_dir/fakeram_256x128.lef
  read_lef $lef_dir/fakeregfile_64x64.lef
  read_def $::env(DEF_FILE)
  set layout $::env(DEF_FILE)
} else {
  read_db $::env(ODB_FILE)
  set layout $::env(ODB_FILE)
}

# Parasitics from a SPEF file, or estimated where a trial layout has no
# extraction yet (SPEF_FILE = estimate). A database that holds a global
# route is estimated from it, as the flow's stages time it from that step
# on. On release 1.5's global-route database the placement's estimate put
# 5 fF less on the clk trunk and read register groups up to 37 ps off the
# flow's own figures.
proc read_parasitics {} {
  if {$::env(SPEF_FILE) ne "estimate"} {
    set ::parasitics $::env(SPEF_FILE)
    read_spef $::env(SPEF_FILE)
    return
  }

  source flow/parasitics.tcl
  if {[grt::have_routes]} {
    set ::parasitics "estimate from the global route"
    estimate_parasitics -global_routing
  } else {
    set ::parasitics "estimate from the placement"
    estimate_parasitics -placement
  }
}
