set out $::env(OUT)
source flow/atg_top.tcl
source flow/platform.tcl
source flow/platform_lef.tcl

read_verilog $out/synth.v
link_design atg_top
source $platform/setRC.tcl
source flow/scan_swap.tcl

# OUTLINE
# Four columns of banks with plain channels between them, two rows around the spine. The spine holds all of
# the top's own logic.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set bank_master [[ord::get_db] findMaster atg_bank]
set bank_width [expr {[$bank_master getWidth] / $dbu}]
set bank_height [expr {[$bank_master getHeight] / $dbu}]
set die_width [expr {2 * $edge_margin + 4 * $bank_width + 3 * $channel}]
set die_height [expr {2 * $edge_margin + 2 * $bank_height + $spine_height}]
set aspect [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
puts [format "outline: bank %.3f x %.3f um, die %.3f x %.3f um, aspect %.3f" \
  $bank_width $bank_height $die_width $die_height $aspect]
if {$aspect < [lindex $aspect_limits 0] || $aspect > [lindex $aspect_limits 1]} {
  error "outline: aspect $aspect lies outside $aspect_limits"
}
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]]
source $platform/openRoad/make_tracks.tcl

# BANKS
set spine_bottom [expr {$edge_margin + $bank_height}]
set spine_top [expr {$spine_bottom + $spine_height}]
# place_macro moves a bank onto the 0.048 um pitch of the M5 tracks under its pins, and the bank is not a
# whole number of tracks wide, so a channel could grow past its width. Each column's edge is put on a track
# from the west, rounded down.
set macro_pitch 0.048
set column_x [list $edge_margin]
for {set column 1} {$column < 4} {incr column} {
  set x [expr {[lindex $column_x end] + $bank_width + $channel}]
  lappend column_x [expr {floor($x / $macro_pitch + 1e-6) * $macro_pitch}]
}
foreach {name column row} $bank_sites {
  set x [lindex $column_x $column]
  if {$row eq "south"} {
    place_macro -macro_name $name -location [list $x $edge_margin] -orientation R0
  } else {
    place_macro -macro_name $name -location [list $x $spine_top] -orientation MX
  }
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "bank: %s %s at (%.3f %.3f)" $name [$inst getOrient] [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}]]
}

# ROWS
# Rows remain in the spine and in a pocket at each end of the central channel, so channels and margins stay
# plain. The pockets hold the buffers of the north and south pins, which then drive the channel's wire
# themselves. The spine's edges keep a halo from the banks' pin edges.
set row_bottom [expr {($spine_bottom + $block_halo) * $dbu}]
set row_top [expr {($spine_top - $block_halo) * $dbu}]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set pocket_left [expr {round(($die_width - $pin_pocket_width) / 2 * $dbu / $site_width) * $site_width}]
set pocket_sites [expr {round($pin_pocket_width * $dbu / $site_width)}]
set south_pocket_top [expr {($edge_margin - $block_halo) * $dbu}]
set north_pocket_bottom [expr {($die_height - $edge_margin + $block_halo) * $dbu}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $row_bottom && [$box yMax] <= $row_top} continue
  if {[$box yMax] <= $south_pocket_top || [$box yMin] >= $north_pocket_bottom} {
    odb::dbRow_create $block "[$row getName]_pocket" [$row getSite] $pocket_left [$box yMin] [$row getOrient] \
      HORIZONTAL $pocket_sites $site_width
  }
  odb::dbRow_destroy $row
}

# PINS
source flow/pins_top.tcl

# TAPS
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $block_halo -halo_width_y $block_halo

# POWER
source flow/pdn_top.tcl

write_db $out/floorplan.odb
