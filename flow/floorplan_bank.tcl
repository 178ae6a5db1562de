set out $::env(OUT)
source flow/atg_bank.tcl
source flow/platform.tcl
source flow/platform_lef.tcl

read_verilog $out/synth.v
link_design atg_bank
source $platform/setRC.tcl
source flow/scan_swap.tcl

# OUTLINE
# The core is sized so that cells, taps and macros fill the planned share of it at placement. Each row gets
# an endcap at both ends and taps in a checkerboard. The taps depend on the width, so the estimate is
# repeated until it settles.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set row_height 0.27
set site_width 0.054
set tap_area [expr {0.108 * $row_height}]
set core_area [expr {($cell_area * (1 + $placement_growth) + $macro_area) / $utilisation}]
for {set pass 0} {$pass < 4} {incr pass} {
  set core_width [expr {sqrt($core_area / $aspect)}]
  set rows [expr {ceil($core_width * $aspect / $row_height)}]
  set tap_estimate [expr {$rows * (2 + $core_width / (2 * $tap_distance)) * $tap_area}]
  set core_area [expr {($cell_area * (1 + $placement_growth) + $macro_area + $tap_estimate) / $utilisation}]
}
set core_width [expr {ceil(sqrt($core_area / $aspect) / $site_width / 4) * 4 * $site_width}]
set core_height [expr {ceil($core_area / $core_width / (2 * $row_height)) * 2 * $row_height}]
puts [format "outline: cells %.1f um2, macros %.1f um2, taps about %.1f um2, core %.3f x %.3f um" \
  $cell_area $macro_area $tap_estimate $core_width $core_height]

set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl

# MACROS
# The lookup runs from the north pins down between the two SRAMs, which stand in the south corners with their
# pin edges facing each other. Ways 0-1 go west (MY), ways 2-3 east (R0), both flush with the core edge so no
# short row is left beside them. The reverse-map register file stands at the east edge below the port
# registers, next to the response pins, its pins facing west into the logic.
proc macros_of {block master_name} {
  set found {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}
set core_left $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_bottom $core_margin
set core_top [expr {$core_margin + $core_height}]

lassign [macros_of $block fakeram_256x128] sram_low sram_high
set sram_width 16.72
place_macro -macro_name $sram_low -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name $sram_high -location [list [expr {$core_right - $sram_width}] $core_bottom] -orientation R0

set regfile [lindex [macros_of $block fakeregfile_128x64] 0]
set regfile_width 8.36
set regfile_height 33.6
set regfile_bottom [expr {floor(($core_top - $regfile_depth - $regfile_height) / $row_height) * $row_height}]
place_macro -macro_name $regfile -location [list [expr {$core_right - $regfile_width}] $regfile_bottom] -orientation R0

foreach name [list $sram_low $sram_high $regfile] {
  set inst [$block findInst $name]
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "macro: %s %s at (%.3f %.3f) to (%.3f %.3f)" $name [$inst getOrient] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# PINS
source flow/pins_bank.tcl

# TAPS
# The halo cuts the rows around each macro and keeps cells clear of its pins
tapcell -distance $tap_distance -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# POWER
source flow/pdn_bank.tcl

write_db $out/floorplan.odb
