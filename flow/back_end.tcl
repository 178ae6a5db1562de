# CELLS
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4*}
set output_port_buffer BUFx2_ASAP7_75t_L
set port_hold_buffer BUFx2_ASAP7_75t_R

# CLOCK TREE
# LVT buffers like the flops. Hardened blocks named here stay on the tree as sinks.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
set tree_blocks {}
set macro_clock_buffer BUFx12_ASAP7_75t_L
set clock_port_buffer ""
set clock_leaf_reach 40             ;# um from its leaf buffer that a register may lie, see FAR SINKS in cts.tcl

# REPAIR AFTER THE TREE AND AT GLOBAL ROUTE
# Setup came out better after extraction than at global route, and hold a few ps worse
set route_setup_margin 10
set route_hold_margin 10
# The detailed route of the bank (R20) left a BUFx10 with 110 loads at 329 ps against the 320 ps limit at the
# fast corner, where global route had read it under 288 ps, so the bank's repair there aims 30% under the limit
set route_slew_margin 30

# ROUTING
set signal_layers M2-M6
set clock_layers M4-M6
set layer_adjustments {M2-M6 0.25}   ;# share of each layer's tracks that global routing leaves free

if {$level eq "atg_top"} {
  set route_slew_margin 0                ;# the top's own global route repairs at 10% after this one
  set signal_layers M2-M7
  set clock_layers M4-M7
  # The first detailed route of the top (run D1) left 13,249 of its 22,947 violations on M2 and 5,108 on M3,
  # where the cells' pins are, with M7 at 1% of its tracks. Global routing now leaves more of M2 and M3 to
  # pin access and sends the long wires up.
  set layer_adjustments {M2 0.5 M3 0.35 M4-M7 0.15}

  # The banks are timed by the views of their routed layout, and their clock pins get a feed of their own
  set block_views [list atg_bank [file dirname $out]/flow_bank/views]
  set tree_blocks {atg_bank}
  set block_feed_buffer BUFx12_ASAP7_75t_L
  set clock_port_buffer BUFx16f_ASAP7_75t_L
  set clock_delay_buffer BUFx4_ASAP7_75t_L
  set block_output_buffer BUFx4_ASAP7_75t_L
  set block_output_reach 20          ;# um of net span above which a block output gets a buffer at its pin
  set clock_match_step 24.0
  set clock_match_fine 5.0             ;# ps left behind that a fine step is tried for, half the least step
  set clock_fine_buffers {BUFx16f_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx6f_ASAP7_75t_SL \
    BUFx4_ASAP7_75t_SL BUFx3_ASAP7_75t_SL BUFx2_ASAP7_75t_SL BUFx3_ASAP7_75t_L BUFx2_ASAP7_75t_L}
}

# REPORTS
# Setup at the slow corner, hold at the fast one, the tree's latency and skew, and the area
proc report_stage_timing {file title} {
  file mkdir [file dirname $file]
  set handle [open $file w]
  puts $handle "$title"
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set figures {}
    foreach side {max min} {
      lappend figures [sta::time_sta_ui [sta::worst_slack_scene $scene $side]]
      lappend figures [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene $side]]
    }
    puts $handle [format "%s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps" $corner {*}$figures]
  }
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach corner {slow fast} {
      if {[catch {mean_clock_arrival $name $corner} mean]} { set mean "n/a" }
      puts $handle "$name mean register clock arrival at $corner: $mean ps"
    }
  }
  close $handle
  report_clock_latency >> $file
  report_clock_skew -setup >> $file
  report_clock_skew -hold >> $file
  report_design_area >> $file
  report_checks -path_delay max -scenes slow -group_path_count 5 -format end >> $file
  report_checks -path_delay min -scenes fast -group_path_count 5 -format end >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
  puts [exec head -n 12 $file]
}
