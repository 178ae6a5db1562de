set level $::env(LEVEL)
set out $::env(OUT)
set stage $::env(STAGE)
source flow/$level.tcl
source flow/platform.tcl

read_db $out/$stage.odb
source $platform/setRC.tcl
set failures {}

# CONSTRAINTS
# Every pattern in the constraints must match something: any warning while they are read fails
utl::redirectStringBegin
read_sdc constraints/$level.func.sdc
set sdc_log [utl::redirectStringEnd]
foreach line [split $sdc_log \n] {
  if {[string match {*WARNING*} $line] || [string match {*ERROR*} $line]} {
    lappend failures "constraints: $line"
  }
}
estimate_parasitics -placement
utl::redirectStringBegin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -no_clock -loops \
  -generated_clocks
set setup_log [string trim [utl::redirectStringEnd]]
if {$setup_log ne ""} {
  foreach line [split $setup_log \n] {
    lappend failures "check_setup: $line"
  }
}

# MACROS
set block [ord::get_db_block]
set core [$block getCoreArea]
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIXED FIRM LOCKED}} {
    lappend failures "macro: $name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro: $name lies outside the core"
  }
  lassign [$inst getLocation] x y
  if {$x % $grid || $y % $grid} {
    lappend failures "macro: $name is off the manufacturing grid"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macro: $name overlaps [$other getName]"
    }
  }
  lappend macros $inst
}

# SUPPLIES
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq "" || ![$net isSpecial]} {
      lappend failures "supply: [$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}
# Before legalisation cells sit off the rails, so only the grid itself is traced then
set grid_scope [expr {$stage eq "place" ? {} : {-floorplanning}}]
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set result [catch {check_power_grid -net $net {*}$grid_scope} message]
  set grid_log [utl::redirectStringEnd]
  if {$result} {
    lappend failures "supply: $net grid: $message"
  }
}

# VERDICT
file mkdir $out/reports
set handle [open $out/reports/ci_check.rpt w]
foreach failure $failures {
  puts $handle $failure
}
close $handle
if {[llength $failures]} {
  foreach failure [lrange $failures 0 40] {
    puts "FAIL $failure"
  }
  error "ci check: [llength $failures] findings"
}
puts "ci check: constraints, macros and supplies of $level at $stage pass"
