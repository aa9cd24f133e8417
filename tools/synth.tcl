# ----------------------------------------------------------------------
# synth.tcl    Flat gatesyn synthesis of the hash block
# ----------------------------------------------------------------------

set top      $::env(DESIGN_TOP)
set sources  $::env(RTL_FILES)
set sdc      $::env(SYNTH_SDC)
set out      $::env(SYNTH_DIR)
set lib_dir  $::env(PLATFORM_DIR)/lib/NLDM

set_thread_count $::env(THREADS)

# ======================================================================
# Libraries, slow corner
# ======================================================================

# Flip-flops and clock gates in RVT only, logic in RVT, LVT and SLVT.
# The first file sets the units (ps, fF).
read_liberty $lib_dir/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib

read_lef $::env(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PLATFORM_DIR)/lef/asap7sc7p5t_28_R_1x_220121a.lef

# Weak cells as in the platform. Flip-flops without a scan twin
# (DFFHQx4 has Q, the SDFH cells only QN) and the scan cells themselves
# are barred, so that every flop maps to DFFHQN and is swapped later.
set_dont_use {
  *x1p*_ASAP7*
  *xp*_ASAP7*
  DFFHQx4_*
  DFFLQx4_*
  DFFLQN*
  DFFASRHQNx1_*
  SDF*
  DHL*
  DLL*
  ICGx*DC_*
}

# ======================================================================
# Design
# ======================================================================

# Registers pair by name with the RTL for the sign-off checks
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity -keep_tap_names

read_rtl -top $top {*}$sources
read_sdc -read_dir /opt/signoff $sdc

# ======================================================================
# Build and write
# ======================================================================

synthesize -stages $out/stages

report_results            > $out/results.txt
report_cell_usage         > $out/cell_usage.txt
report_checks -path_count 20 > $out/checks.txt
report_estimate           > $out/estimate.txt

write_netlist $out/$top.v
