# PIN GROUPS
# West ports sit at the spine's west mouth and east ports at its east mouth, inputs and outputs on separate
# layers. Fill and AXI pins are on the north edge and scan, test, clock and reset pins on the south edge, all
# centred on the central channel, through which they reach the spine.
proc ports_matching {block patterns} {
  set names {}
  foreach bterm [$block getBTerms] {
    foreach pattern $patterns {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return [lsort -dictionary $names]
}

# Tracks (offset, pitch) and power strap windows (offset from the core edge, length, pitch) of each layer
set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064} M7 {0.016 0.064}}
set straps {M4 {0 0 5.4} M5 {0.3 0.312 5.4} M6 {0.513 0.672 5.4} M7 {1.0 1.388 10.8}}
set widths {M4 0.024 M5 0.024 M6 0.032 M7 0.032}
set pin_length 0.5

# Places the pins in a row along one edge, centred on centre, on the layer's tracks and clear of its straps
proc pin_line {names edge layer centre pitch} {
  upvar tracks tracks straps straps widths widths pin_length pin_length
  upvar die_width die_width die_height die_height core_margin core_margin
  lassign [dict get $tracks $layer] track_offset track
  lassign [dict get $straps $layer] strap_offset strap_length strap_pitch
  set width [dict get $widths $layer]
  set positions {}
  foreach pass {measure place} {
    set along [expr {$pass eq "measure" ? 0.0 : $centre - $span / 2}]
    set positions {}
    foreach name $names {
      while {1} {
        set along [expr {$track_offset + ceil(($along - $track_offset) / $track - 1e-6) * $track}]
        set phase [expr {fmod($along - $core_margin - $strap_offset + 2 * $strap_pitch, $strap_pitch)}]
        if {$strap_length > 0 && ($phase > $strap_pitch - 0.1 || $phase < $strap_length + 0.1)} {
          set along [expr {$along + $track}]
        } else {
          break
        }
      }
      lappend positions $name $along
      set along [expr {$along + $pitch}]
    }
    set span [expr {[lindex $positions end] - [lindex $positions 1]}]
  }
  foreach {name along} $positions {
    switch $edge {
      west  { set location [list [expr {$pin_length / 2}] $along]; set size [list $pin_length $width] }
      east  { set location [list [expr {$die_width - $pin_length / 2}] $along]; set size [list $pin_length $width] }
      south { set location [list $along [expr {$pin_length / 2}]]; set size [list $width $pin_length] }
      north { set location [list $along [expr {$die_height - $pin_length / 2}]]; set size [list $width $pin_length] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -placed_status
  }
  puts [format "pins: %d on the %s edge (%s) from %.3f to %.3f um" [llength $names] $edge $layer \
    [lindex $positions 1] [lindex $positions end]]
}

set spine_centre [expr {($spine_bottom + $spine_top) / 2}]
set channel_centre [expr {$die_width / 2}]

# WEST EDGE
pin_line [ports_matching $block {west_req_valid* west_req_data* west_rsp_credit*}] west M4 $spine_centre $pin_pitch
pin_line [ports_matching $block {west_req_ready* west_rsp_valid* west_rsp_data*}] west M6 $spine_centre 0.192

# EAST EDGE
pin_line [ports_matching $block {east_req_valid* east_req_data* east_rsp_ready*}] east M4 $spine_centre $pin_pitch
pin_line [ports_matching $block {east_req_credit* east_rsp_valid* east_rsp_data*}] east M6 $spine_centre 0.192

# NORTH EDGE
pin_line [ports_matching $block {fill_*}] north M5 $channel_centre $pin_pitch
pin_line [ports_matching $block {axi_*}] north M7 $channel_centre 0.128

# SOUTH EDGE
pin_line [ports_matching $block {core_clk cfg_clk core_rst_n cfg_rst_n test_mode scan_*}] south M5 $channel_centre $pin_pitch

set unplaced {}
foreach bterm [$block getBTerms] {
  if {[llength [$bterm getBPins]] == 0} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced]} {
  error "pins: no edge for [join $unplaced]"
}
