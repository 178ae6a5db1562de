source flow/global_route.tcl

# CROSSINGS WITH THE LEAST SLACK
# T4's setup miss (-24.6 ps, fill_req_ready into the fill unit's request queue) spent 125 ps in its channel
# crossing: 155 um of M5 (2,890 ohm in sign-off's extraction) with 34 of its 41 fF coupled to the two
# crossings beside it. The crossings on the paths with least slack after the first global route get twice
# the spacing on M4 to M7, which takes most of that coupling away. They are few, so the central channel
# keeps its tracks for the rest. The full route below lays every net again, these with their rule. Twice
# the width as well left 18 RECTONLY markers on M5 where the wide wire met a via (run D7), which the
# router could not clear.
set crossing_ndr_slack 60.0
set crossing_ndr_most 24
create_ndr -name crossing_2s -spacing {M4:M5 0.048 M6:M7 0.064}
set crossing_ndr [[ord::get_db_block] findNonDefaultRule crossing_2s]
set crossing_slacks {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch] || [$net getSigType] ne "CLOCK"} continue
  set name [$net getName]
  if {[string first "\\" $name] < 0} {
    set name [string map {[ \[ ] \]} $name]
  }
  set worst 1e9
  foreach pin [get_pins -quiet -of_objects [get_nets $name]] {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  lappend crossing_slacks [list $worst $net]
}
set crossing_count 0
foreach entry [lsort -real -index 0 $crossing_slacks] {
  lassign $entry slack net
  if {$slack >= $crossing_ndr_slack || $crossing_count >= $crossing_ndr_most} break
  $net setNonDefaultRule $crossing_ndr
  incr crossing_count
  puts [format "groute: crossing %s at %.1f ps gets crossing_2s" [$net getName] $slack]
}
puts "groute: $crossing_count of [llength $crossing_slacks] crossings get crossing_2s"

# BLOCK CLOCK FEED
# The wires from the feed's root buffer to its west and east buffers, and from those to the bank pins' own
# buffers, span about 100 um each. On D6 the west side was laid longer than the east (6,215 against 4,256
# ohm), and the west banks' clock pins came 33 to 59 ps after the east ones (282 ps). The same rule takes
# away most of their coupling. The clock ports' nets take it too: in T13 the feed crossed the channel on the
# port's net without a rule, beside the tree's own crossing with the tree builder's, and sign-off's
# extraction read twice T12's capacitance on it.
set feed_count 0
foreach name {clknet_blockclk_root clknet_blockclk_west clknet_blockclk_east clknet_clkport_core_clk
    clknet_clkport_cfg_clk} {
  set net [[ord::get_db_block] findNet $name]
  if {$net ne "NULL"} {
    $net setNonDefaultRule $crossing_ndr
    incr feed_count
  }
}
puts "groute: $feed_count block clock feed and clock port nets get crossing_2s"

# SCAN ENABLE TREE
# The functional constraints hold scan_en by case analysis, which hides its nets from every repair after the
# tree stage. On T13 its tree read 347 ps at u_remap_table's scan enable pins here and 392 to 409 ps in
# sign-off's extraction (a BUFx10 with 72 loads across the remap table), so 48 to 60 pins failed the slew
# limit. Its nets alone are repaired once more on the first route's estimate, at the 30% margin of the bank's
# global route, with every other net held, and the full route below lays them with the rest.
set scan_enable_nets [dict create]
set pending [list [[[ord::get_db_block] findBTerm scan_en] getNet]]
while {[llength $pending]} {
  set pending [lassign $pending net]
  dict set scan_enable_nets $net 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm getIoType] eq "INPUT" && [regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend pending [[$inst findITerm Y] getNet]
    }
  }
}
set held_nets {}
foreach net [[ord::get_db_block] getNets] {
  if {![$net isDoNotTouch] && ![dict exists $scan_enable_nets $net]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
unset_case_analysis [get_ports scan_en]
puts "groute: scan enable tree of [dict size $scan_enable_nets] nets repaired at a 30% slew margin"
repair_design -slew_margin 30
set_case_analysis 0 [get_ports scan_en]
foreach net $held_nets {
  $net setDoNotTouch 0
}
detailed_placement

# FULL ROUTE AGAIN
# Each incremental route sends the rerouted nets round the crowded remap table and the spine's centre. A net
# there grew from 9.5 to 21.6 fF, and the rerouted leaves of the clock tree put port registers up to 25 ps
# further from the mean. A last full route gives every net a negotiated path again.
global_route -congestion_report_file $out/reports/congestion_final.rpt -verbose
estimate_parasitics -global_routing
report_stage_timing $out/reports/groute_full.rpt "global route, full again"

# DESIGN REPAIR ON THE FULL ROUTE
# The full route lays some nets longer than the estimate that the first repair saw (T4: 36 pins over the slew
# limit, up to 423 ps on a BUFx10 with 32 loads), so slew and capacitance are repaired once more. Its
# margin covers sign-off's extraction. In T16 an OR4x1 in SLVT with 9 loads, which this repair left at a 10%
# margin (288 ps), read 336.9 ps in sign-off, and the ECO's threshold swaps can do no more for it.
repair_design -slew_margin 20
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_full_design.rpt
estimate_parasitics -global_routing

# PORT REGISTERS AND HOLD
source flow/port_registers.tcl
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0 -max_buffer_percent 40
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_hold.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing

# SCAN INPUTS BELOW THE HOLD MARGIN
# Where a scan input's driver also feeds setup-critical logic, repair_timing -hold leaves the input under the
# margin (RSZ-0064), so each such input gets a buffer of its own; shift has time to spare. insert_buffer
# crashes in its legality check unless the detailed placer has run in the session.
global_route -start_incremental
detailed_placement
set scan_hold_buffers 0
foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max $route_hold_margin] {
  set pin [get_property $path endpoint]
  if {![string match */SI [get_full_name $pin]]} {
    continue
  }
  incr scan_hold_buffers
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name scan_hold_$scan_hold_buffers \
    -net_name scan_hold_net_$scan_hold_buffers
}
detailed_placement
global_route -end_incremental -congestion_report_file $out/reports/congestion_scan.rpt
check_placement -verbose
global_connect
estimate_parasitics -global_routing
puts "groute: $scan_hold_buffers scan inputs buffered for hold"

# LAST SETUP REPAIR
# Threshold swaps keep every outline, so no wire changes.
repair_timing -setup -setup_margin 0 -sequence "vt_swap" -max_passes 100

check_antennas -report_file $out/reports/groute_antennas.rpt
report_stage_timing $out/reports/groute.rpt "global route after repair"
sta::redirect_file_begin $out/reports/groute_electrical.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators
sta::redirect_file_end
write_db $out/groute.odb
