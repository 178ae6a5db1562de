# PIN ORDER
# West to east along the north edge: requests and maintenance in, request headers out, then clock, reset,
# scan, misses and status in the middle, and the response pins last, above the register file.
set pin_groups {
  {req_in_* maint_*}
  {req_out_*}
  {miss_* replay_post complete_post cq_credit core_clk core_rst_n scan_en scan_in* scan_out* ecc_* init_done maint_busy}
  {rsp_in_*}
  {rsp_out_*}
}
set placed_pins {}
set ordered {}
foreach group $pin_groups {
  set members {}
  foreach pattern $group {
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name] && $name ni $placed_pins} {
        lappend members $name
        lappend placed_pins $name
      }
    }
  }
  lappend ordered [lsort -dictionary $members]
}
if {[llength $placed_pins] != [llength [$block getBTerms]]} {
  error "pins: [expr {[llength [$block getBTerms]] - [llength $placed_pins]}] ports belong to no group"
}

# PIN POSITIONS
# Pins sit on M5 tracks at a fixed pitch, skipping the tracks of the M5 power straps (offset 0.3 and pitch 5.4
# from the core edge), with a gap between groups. The row of pins is centred on the edge.
set track 0.048
set track_offset 0.012
set strap_offset [expr {$core_left + 0.3}]
set strap_pitch 5.4
set strap_width 0.312
set group_gap 1.0
proc pin_row {start ordered} {
  upvar track track track_offset track_offset strap_offset strap_offset strap_pitch strap_pitch
  upvar strap_width strap_width group_gap group_gap pin_pitch pin_pitch
  set positions {}
  set x $start
  foreach group $ordered {
    foreach name $group {
      while {1} {
        set x [expr {$track_offset + round(($x - $track_offset) / $track) * $track}]
        set phase [expr {fmod($x - $strap_offset + $strap_pitch, $strap_pitch)}]
        if {$phase > $strap_pitch - 0.1 || $phase < $strap_width + 0.1} {
          set x [expr {$x + $track}]
        } else {
          break
        }
      }
      lappend positions $name $x
      set x [expr {$x + $pin_pitch}]
    }
    set x [expr {$x + $group_gap}]
  }
  return $positions
}
set trial [pin_row 0 $ordered]
set span [expr {[lindex $trial end] - [lindex $trial 1]}]
set positions [pin_row [expr {($die_width - $span) / 2}] $ordered]
if {[lindex $positions 1] < $core_left || [lindex $positions end] > $core_right} {
  error "pins: the north edge is too short for [llength $placed_pins] pins at a pitch of $pin_pitch um"
}

set pin_length 0.5
foreach {name x} $positions {
  place_pin -pin_name $name -layer $pin_layer -location [list $x [expr {$die_height - $pin_length / 2}]] \
    -pin_size [list 0.024 $pin_length] -placed_status
}
puts [format "pins: %d on the north edge from x = %.3f to %.3f um" [llength $placed_pins] [lindex $positions 1] [lindex $positions end]]
