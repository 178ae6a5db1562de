set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level.tcl
source flow/platform.tcl

read_db $out/gplace.odb
source $platform/setRC.tcl
read_sdc constraints/$level.func.sdc
# Where the level asks, every cell keeps free sites beside it in legalisation, so that pins of abutting cells
# don't crowd M2
if {[info exists detail_padding]} {
  set_placement_padding -global -left $detail_padding -right $detail_padding
}

# The scan enable and test mode are left free in the flow, so their nets get buffered and the shift paths
# get repaired; sign-off holds them by case analysis in each mode.
unset_case_analysis [get_ports $free_in_flow]
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
estimate_parasitics -placement

# ELECTRICAL REPAIR
repair_design
estimate_parasitics -placement

# TIMING REPAIR
# Setup only: hold waits for the clock tree
repair_timing -setup -setup_margin $setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap" -max_passes 200

# LEGALISATION
detailed_placement
optimize_mirroring
estimate_parasitics -placement

# Legalisation moves cells after the repair. Where the settings ask, sizing alone recovers that, so the
# cells keep their sites.
if {[info exists resize_after_legalisation]} {
  repair_timing -setup -setup_margin $setup_margin -sequence "sizeup,swap,vt_swap" -max_passes 50
  detailed_placement
  estimate_parasitics -placement
}
check_placement -verbose

# Cells added by the placer and the repairs join the supplies
global_connect

report_worst_slack -max
report_tns
write_db $out/place.odb
