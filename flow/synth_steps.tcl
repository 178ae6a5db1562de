# SETTINGS
# The calling script sets level (the module to synthesise), out (its build folder), slang_args (the
# options of read_slang that differ) and flatten (-flatten, or empty to keep the hierarchy).
set platform $::env(FLOW_HOME)/platforms/asap7
set period 941

# LIBRARIES
# Mapping uses the slow corner. The first flavour (LVT) gives the flops, ties and buffers.
set lib_files {}
foreach flavour {LVT RVT SLVT} {
  lappend lib_files $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_SS_nldm_211120.lib.gz
  lappend lib_files $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_SS_nldm_220122.lib.gz
  lappend lib_files $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_SS_nldm_211120.lib.gz
  lappend lib_files $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_SS_nldm_211120.lib.gz
  lappend lib_files $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_SS_nldm_220123.lib
}
set macro_files [list $platform/lib/NLDM/fakeram_256x128.lib $platform/lib/NLDM/fakeregfile_128x64.lib]
foreach lib [concat $lib_files $macro_files] {
  read_liberty -lib -overwrite $lib
}

# Weak cells crowd the routing, SDF and ICG cells are placed by hand or by the scan step, and DFFHQx4 has no
# scan twin. Only plain rising-edge flops with QN remain for dfflibmap.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFL* DFFASRHQN* DHL* DLL*}
set dont_use_args {}
foreach cell $dont_use {
  lappend dont_use_args -dont_use $cell
}

# ELABORATION
read_slang -D SYNTHESIS --ignore-assertions {*}$slang_args {*}$::env(RTL)
hierarchy -check -top $level

# Register arrays become plain flops word by word before synthesis can widen them, so every flop keeps its
# array's name and word index (u_pending.behind[3][5]) as the sign-off's comparison with the RTL reads it.
yosys proc
memory_collect
memory_map

# GENERIC SYNTHESIS
# No ABC inside synth and no full-adder map: the stock FAx1/HAxp5 map was slow at this size.
synth -top $level {*}$flatten -noabc -run :fine
synth -top $level {*}$flatten -noabc -run fine: -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print
opt -purge

# FLOPS
# Registers take the name of the wire they drive, so scan, checks and reports can find them
yosys rename -wire
dfflibmap -liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib {*}$dont_use_args
opt
setundef -zero

# MAPPING
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx2_ASAP7_75t_L"
puts $constraints "set_load 3.898"
close $constraints
set lib_args {}
foreach lib $lib_files {
  lappend lib_args -liberty $lib
}
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $out/abc.constr -D $period

# NETLIST CLEANUP
splitnets
opt_clean -purge
# One tie cell for every constant bit of every connection: a constant output port gets a driver of its
# own, since ports that share one tie net are shorted together in the layout.
hilomap -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y
check -assert -mapped
