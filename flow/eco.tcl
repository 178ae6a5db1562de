set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level.tcl
source flow/back_end.tcl
source flow/corners.tcl

read_db $out/route.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# EXTRACTION
# One set of rules serves both corners, and the SPEF is read for each, as at the final stage
define_process_corner -ext_model_index 0 X
proc extract_for_corners {file} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  read_spef -corner slow $file
  read_spef -corner fast $file
}
extract_for_corners $out/eco_before.spef
report_stage_timing $out/reports/eco_before.rpt "routed, extracted, before the ECO"

# THRESHOLD SWAPS
# The three flavours of a cell share their outline and pins, so a swap keeps every wire. The router here
# does not route a few changed nets alone: on a routed bank it laid new wires over the old ones (344,000
# violations halfway through its first pass), so the ECO changes nothing that needs a wire.
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set states [$inst getName] [list [$master getWidth] [$master getHeight] {*}[$inst getLocation] \
      [$inst getOrient]]
  }
  return $states
}
set before [cell_states $block]
repair_timing -setup -setup_margin 0 -sequence "vt_swap" -max_passes 100
if {[cell_states $block] ne $before} {
  error "eco: a cell changed its outline or place, or cells were added or removed"
}

report_stage_timing $out/reports/eco.rpt "routed, extracted, after the ECO"
write_db $out/eco.odb
