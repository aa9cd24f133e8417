# ----------------------------------------------------------------------
# spare_synth.tcl    gatesyn mapping of a change onto spare masters
# ----------------------------------------------------------------------

# CONE_FILE holds the change's logic as one combinational module,
# SPARE_DONT_USE every RVT cell that no island carries
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM

read_liberty $lib_dir/asap7sc7p5t_INVBUF_RVT_SS_nldm_220122.lib.gz
read_liberty $lib_dir/asap7sc7p5t_SIMPLE_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_AO_RVT_SS_nldm_211120.lib.gz
read_liberty $lib_dir/asap7sc7p5t_OA_RVT_SS_nldm_211120.lib.gz

set_dont_use $::env(SPARE_DONT_USE)
set_tie_cells -low {TIELOx1_ASAP7_75t_R L} -high {TIEHIx1_ASAP7_75t_R H} -per_port

read_rtl -top spare_cone $::env(CONE_FILE)
synthesize -goal area
write_netlist $::env(MAPPED_FILE)
