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

# Before this block has a clock tree, the model's clock tree path is only the delay of the unbuffered clock
# net, while its arcs count from an ideal clock. A top with an ideal clock takes that path out of every arc,
# which made each bank output 290 ps early there. Until the tree is built the path is written as zero.
if {![info exists ::clock_tree_built] || !$::clock_tree_built} {
  set handle [open $out/$level.$corner_name.lib]
  set model [read $handle]
  close $handle
  set tree_path {(timing_type : (?:max|min)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[^"]*("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[^"]*("\))}
  set count [regsub -all $tree_path $model {\10.00000\20.00000\3} model]
  puts "abstract: $count clock tree paths written as zero"
  set handle [open $out/$level.$corner_name.lib w]
  puts -nonewline $handle $model
  close $handle
}
if {$corner_name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/$level.lef
}
