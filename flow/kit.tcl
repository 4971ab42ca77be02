# ASAP7 kit setup
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set level $::env(LEVEL)
set build_dir $::env(BUILD_DIR)

# Pin the thread count so that runs repeat exactly
set_thread_count 8

# Read the technology, the cells and the macros
proc read_kit_lefs {} {
  global platform
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach lef [split [string trim $::env(MACRO_LEFS)]] {
    read_lef $lef
  }
}

# Read the libraries of one corner
proc read_corner_libraries {corner} {
  global lib_dir platform
  source $platform/liberty_suppressions.tcl
  foreach vt {LVT RVT} {
    foreach group {AO OA SIMPLE} {
      read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}_${corner}_nldm_211120.lib.gz
    }
    read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  foreach lib [split [string trim $::env(MACRO_LIBS)]] {
    read_liberty $lib
  }
}

# Keep repair off cells that break the grid or have no scan twin
proc set_kit_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDFL* ICG* DFFHQx4* DFFLQx4*}
}

# Set wire parasitics for estimates before routing
proc set_kit_rc {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}
