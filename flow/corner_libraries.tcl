# ----------------------------------------------------------------------
# corner_libraries.tcl    Cell and macro Liberty of one corner
# ----------------------------------------------------------------------

# Expects corner (SS, TT or FF) and lib_dir to be set by the caller. The
# sign-off's copies of the sequential libraries, whose clock gate arcs
# carry no condition, take the place of the kit's where SEQ_LIBERTY_DIR
# names them, since OpenSTA stops the clock at a gate whose enable is
# held at 1 with the kit's own.
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                SIMPLE_${vt}_${corner}_nldm_211120.lib.gz] {
    read_liberty $lib_dir/asap7sc7p5t_$name
  }
  if {[info exists ::env(SEQ_LIBERTY_DIR)]} {
    read_liberty $::env(SEQ_LIBERTY_DIR)/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  } else {
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
}
read_liberty $lib_dir/fakeram_256x128.lib
read_liberty $lib_dir/fakeregfile_64x64.lib
