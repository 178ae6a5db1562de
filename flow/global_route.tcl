set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level.tcl
source flow/back_end.tcl
source flow/corners.tcl

read_db $out/cts.odb
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_dont_use $dont_use
# Where the level asks, every cell keeps free sites beside it in legalisation, so that pins of abutting cells
# don't crowd M2
if {[info exists detail_padding]} {
  set_placement_padding -global -left $detail_padding -right $detail_padding
}

# CLOCK BRANCHES BEHIND GATES
# At the top, the nets below clock gates (named after a module's own clock, so with a hierarchy
# dot) take the default width and spacing, and only the trunk keeps the tree builder's rule. Global routing could not remove the overflow beside the remap table with the rule on those 248 short
# nets (run G5: still overflowed after 41 extra iterations), and with it taken off 24 overflowed tracks
# were left after 3 (a probe on the same tree).
set gated_branch_default_rule [expr {$level eq "atg_top"}]
if {$gated_branch_default_rule} {
  set cleared 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL" && [string first . [$net getName]] >= 0} {
      $net setNonDefaultRule NULL
      incr cleared
    }
  }
  puts "groute: $cleared nets below clock gates take the default rule"
}

# GLOBAL ROUTING
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
pin_access
global_route -congestion_report_file $out/reports/congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $out/reports/groute_first.rpt "global route before repair"

# REPAIR ON ROUTED PARASITICS
# Each repair moves cells, so the nets that legalisation touches are routed again
repair_design -slew_margin $route_slew_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_design.rpt
estimate_parasitics -global_routing

repair_timing -setup -setup_margin $route_setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap" \
  -max_passes 200
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_timing.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

check_antennas -report_file $out/reports/groute_antennas.rpt
report_stage_timing $out/reports/groute.rpt "global route after repair"
write_db $out/groute.odb
