# Synthesis
yosys -import

set level $::env(LEVEL)
set out_dir $::env(OUT_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

# Collect the SS libraries, LVT first so that flops take LVT
set liberty_files {}
foreach vt {LVT RVT} {
  foreach group {AO OA SIMPLE} {
    lappend liberty_files $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_211120.lib.gz
  }
  lappend liberty_files $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend liberty_files $lib_dir/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flop_liberty $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

# Keep yosys off cells that the flow cannot use
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*}
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# Read cells and black boxes as bare interfaces
foreach file $liberty_files {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}
foreach file [split [string trim $::env(BLACKBOX_LIBS)]] {
  read_liberty -overwrite -setattr liberty_cell -lib $file
}

# Elaborate the RTL
set slang_args [list --top $level --keep-hierarchy --ignore-assertions --threads 1]
foreach module [split [string trim $::env(BLACKBOX_MODULES)]] {
  lappend slang_args --blackboxed-module $module
}
read_slang {*}$slang_args {*}[split [string trim $::env(RTL_FILES)]]
hierarchy -check -top $level

# Keep the units as modules and flatten the small wrappers into them
synth -top $level -run :fine
foreach module [split [string trim $::env(KEEP_MODULES)]] {
  setattr -mod -set keep_hierarchy 1 $module*
}
flatten
synth -top $level -run fine:
opt -purge

# Name every register after the signal it holds
yosys rename -wire t:*DFF*
splitnets

# Map flops, then logic for the 1.0 GHz clock
dfflibmap -liberty $flop_liberty {*}$dont_use_args
opt
setundef -zero
set abc_args [list -D $::env(PERIOD_PS) -script $::env(FLOW_HOME)/scripts/abc_speed.script]
foreach file $liberty_files {
  lappend abc_args -liberty $file
}
abc {*}$abc_args {*}$dont_use_args
splitnets
opt_clean -purge

# Tie constants and isolate feed-throughs
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# Report and write the netlist
check -assert -mapped
set stat_args {}
foreach file $liberty_files {
  lappend stat_args -liberty $file
}
tee -o $out_dir/synth_stat.txt stat -top $level {*}$stat_args
write_verilog -noattr -noexpr -nohex -nodec $out_dir/1_synth.v
