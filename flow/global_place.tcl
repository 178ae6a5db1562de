set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level.tcl
source flow/platform.tcl

read_db $out/floorplan.odb
source $platform/setRC.tcl
read_sdc constraints/$level.func.sdc

# The scan enable and test mode are left free in the flow, so their nets get buffered and the shift paths
# get repaired; sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports $free_in_flow]

# GLOBAL PLACEMENT
# Synthesis buffers go so the timing-driven placer can rebuffer, and every port gets its own buffer.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
remove_buffers
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L
global_placement -timing_driven -routability_driven -density $place_density -pad_left 1 -pad_right 1
source flow/port_buffers.tcl
estimate_parasitics -placement

# SCAN
source flow/scan_stitch.tcl

# CHANNEL CROSSINGS
if {[info exists channel_buffer_cell]} {
  source flow/channel_buffers.tcl
}

# Cells added by the placer and the repairs join the supplies
global_connect

report_worst_slack -max
report_tns
write_db $out/gplace.odb
