# Slow and fast corners in one session

# Read the slow corner for setup and the fast one for hold, with each macro's view of that corner
proc read_setup_hold_corners {} {
  global platform lib_dir
  define_corners SS FF
  source $platform/liberty_suppressions.tcl
  foreach corner {SS FF} {
    foreach vt {LVT RVT} {
      foreach group {AO OA SIMPLE} {
        read_liberty -corner $corner $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
      }
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
      read_liberty -corner $corner $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    }
    if {[info exists ::env(MACRO_LIBS_$corner)]} {
      foreach lib [split [string trim $::env(MACRO_LIBS_$corner)]] {
        read_liberty -corner $corner $lib
      }
    }
  }
}
