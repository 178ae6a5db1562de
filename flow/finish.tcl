set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level.tcl
source flow/back_end.tcl
source flow/corners.tcl

read_db $out/$::env(ROUTED).odb   ;# the detailed route, or the ECO after it
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc

# FILL
# Plain fillers in every threshold flavour, since the placer fills each gap with its neighbours' implant.
# Decap cells carry M1 shapes that routed wires may already cross.
set fill_cells {}
foreach flavour {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_cells
check_placement -verbose
global_connect

# NAMES
# An output port's own buffer and its net take the port's name (output_scan_out[2], output_net_scan_out[2]).
# A Verilog reader takes such a name for a bit of a bus, so the parasitics of those nets went unmatched
# when the final netlist and its SPEF were read together. Their brackets become underscores.
set block [ord::get_db_block]
set renamed 0
foreach inst [$block getInsts] {
  if {[regexp {^output_.*\[[0-9]+\]$} [$inst getName]]} {
    $inst rename [string map {[ _ ] _} [$inst getName]]
    incr renamed
  }
}
foreach net [$block getNets] {
  if {[regexp {^output_net_.*\[[0-9]+\]$} [$net getName]]} {
    $net rename [string map {[ _ ] _} [$net getName]]
    incr renamed
  }
}
puts "finish: $renamed port buffer and net names without brackets"

# A port's net carries the port's name. The channel stage moved some ports onto a new net of their own and
# left the port's name on the inner net, so the Verilog netlist joined the port to the inner net: two
# drivers on each scan input and an undriven port buffer. Where another net holds the port's name, the two
# nets swap names.
set swapped 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getName] eq [$bterm getName]} continue
  set holder [$block findNet [$bterm getName]]
  if {$holder eq "NULL"} continue
  $net swapNetNames $holder
  incr swapped
}
puts "finish: $swapped port nets given their port's name"

# DATABASE, DEF AND NETLIST
# Written before extraction, which drops the router's patches
write_db $out/final.odb
write_def $out/final.def
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $out/final.v

# EXTRACTION
# One set of rules serves both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $out/final.spef
read_spef -corner slow $out/final.spef
read_spef -corner fast $out/final.spef
report_stage_timing $out/reports/final.rpt "final, extracted parasitics"
