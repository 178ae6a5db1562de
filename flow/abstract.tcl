set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level.tcl
source flow/platform.tcl

read_db $out/place.odb
source $platform/setRC.tcl

# CONSTRAINTS
# write_timing_model counts a port's driving cell into every arc, so the views are written from the
# constraints without set_driving_cell.
set handle [open constraints/$level.func.sdc]
set lines [split [read $handle] \n]
close $handle
set handle [open $out/$level.abstract.sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $handle
read_sdc $out/$level.abstract.sdc
estimate_parasitics -placement

# VIEWS
write_timing_model -library_name ${level}_$corner_name -cell_name $level $out/$level.$corner_name.lib
if {$corner_name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
