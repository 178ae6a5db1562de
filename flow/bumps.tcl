# BUMP FEED POINTS
# Prints the [power] sources of the top for sign-off: each rail's bumps stand 50 um apart, VSS offset from VDD
# by half a pitch both ways. A bump lands on the nearest M9 strap of its rail, which is fed at three points
# under its 16 um pad.
read_db $::env(OUT)/[expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "final"}].odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set pitch 50.0
set pad 16.0

# The lines go to a file: through the tool's stdout one long line came out with a piece repeated inside it
set output [open $::env(OUT)/bumps.toml w]

foreach {rail offset} {VDD 25.0 VSS 50.0} {
  set straps {}
  foreach swire [[$block findNet $rail] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "M9"} continue
      lappend straps [list [expr {[$wire xMin] / $dbu}] [expr {[$wire yMin] / $dbu}] \
        [expr {[$wire xMax] / $dbu}] [expr {[$wire yMax] / $dbu}]]
    }
  }
  set points {}
  for {set x $offset} {$x < [$die xMax] / $dbu} {set x [expr {$x + $pitch}]} {
    for {set y $offset} {$y < [$die yMax] / $dbu} {set y [expr {$y + $pitch}]} {
      set best ""
      set best_distance 1e9
      foreach strap $straps {
        lassign $strap x0 y0 x1 y1
        set vertical [expr {($y1 - $y0) > ($x1 - $x0)}]
        if {$vertical && $y >= $y0 && $y <= $y1} {
          set distance [expr {abs(($x0 + $x1) / 2 - $x)}]
        } elseif {!$vertical && $x >= $x0 && $x <= $x1} {
          set distance [expr {abs(($y0 + $y1) / 2 - $y)}]
        } else {
          continue
        }
        if {$distance < $best_distance} {
          set best [list $strap $vertical]
          set best_distance $distance
        }
      }
      if {$best eq "" || $best_distance > $pitch / 2} continue
      lassign $best strap vertical
      lassign $strap x0 y0 x1 y1
      foreach step [list [expr {-$pad / 2 + 2}] 0.0 [expr {$pad / 2 - 2}]] {
        if {$vertical} {
          set point [list [expr {($x0 + $x1) / 2}] [expr {min(max($y + $step, $y0), $y1)}]]
        } else {
          set point [list [expr {min(max($x + $step, $x0), $x1)}] [expr {($y0 + $y1) / 2}]]
        }
        lappend points [format {["M9", %.3f, %.3f]} {*}$point]
      }
    }
  }
  puts $output "sources.$rail = \[[join $points {, }]\]"
}
close $output
