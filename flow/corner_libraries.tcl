# ----------------------------------------------------------------------
# corner_libraries.tcl    Cell and macro Liberty of one corner
# ----------------------------------------------------------------------

# Expects corner (SS, TT or FF) and lib_dir to be set by the caller
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                SIMPLE_${vt}_${corner}_nldm_211120.lib.gz SEQ_${vt}_${corner}_nldm_220123.lib] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
