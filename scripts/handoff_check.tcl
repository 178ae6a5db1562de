set level $::env(LEVEL)
set package $::env(PACKAGE)
set view $::env(VIEW)
set block_views [list $level $package]
set result "READBACK $view $level"
if {$view in {liberty netlist}} { append result " $::env(CORNER) $::env(MODE)" }

# A failed load stops the session with a status of its own, which the calling script reports.
if {[catch {

# LEF
# A fresh database with the ASAP7 technology, cells and macros, then the level's abstract
if {$view eq "lef"} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  source flow/platform_lef.tcl
  set master [[ord::get_db] findMaster $level]
  if {$master eq "NULL"} { error "no macro $level in $package/$level.lef" }
  set pins 0
  foreach terminal [$master getMTerms] {
    if {[$terminal getSigType] ni {POWER GROUND}} { incr pins }
  }
  if {$pins != $::env(PORT_BITS)} { error "$pins signal pins in $level.lef, $::env(PORT_BITS) ports in $level.v" }
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  puts [format "%s: %s %.3f x %.3f um, %d signal pins, %d obstructions" $result [$master getType] \
    [expr {double([$master getWidth]) / $dbu}] [expr {double([$master getHeight]) / $dbu}] $pins \
    [llength [$master getObstructions]]]
}

# LIBERTY
# The cell libraries at one corner with the level's timing model, linked under a harness that has the
# level's ports, then timed with the level's own constraints. The LEF goes in too, since OpenROAD links a
# netlist into a database.
if {$view eq "liberty"} {
  source flow/platform.tcl
  set_thread_count 1
  source flow/platform_lef.tcl
  read_verilog $::env(HARNESS)
  link_design ${level}_harness
  set ports [llength [get_ports *]]
  set pins [llength [get_pins -of_objects [get_nets *]]]
  if {$pins != $ports} { error "$pins pins of u_block connect to the $ports harness ports" }
  read_sdc $package/$level.$::env(MODE).sdc
  if {![llength [all_clocks]]} { error "no clock from $level.$::env(MODE).sdc" }
  set paths [llength [find_timing_paths -path_delay min_max -group_path_count 1000000 -endpoint_path_count 1]]
  puts [format "%s: %s.%s.lib, %d pins linked, %d paths, worst setup %.1f ps, worst hold %.1f ps" $result $level \
    $corner_name $pins $paths [sta::worst_slack -max] [sta::worst_slack -min]]
}

# NETLIST
# The level's netlist with its extraction and its resolved constraints, which must stand without any sourced
# file. The top's netlist links the bank's Liberty from the package at the same corner.
if {$view eq "netlist"} {
  set block_views [expr {$level eq "atg_top" ? [list atg_bank $package] : {}}]
  source flow/platform.tcl
  set_thread_count 1
  source flow/platform_lef.tcl
  read_verilog $package/$level.v
  link_design $level
  read_spef $package/$level.$::env(CORNER).spef
  set sdc $package/$level.$::env(MODE).resolved.sdc
  set handle [open $sdc]
  set text [read $handle]
  close $handle
  if {[regexp -line {^\s*source\s} $text]} { error "$sdc sources a file" }
  read_sdc $sdc
  if {![llength [all_clocks]]} { error "no clock from $sdc" }
  set inputs [llength [all_inputs]]
  puts [format "%s: %s.v with %s.%s.spef and %s, %d inputs, worst setup %.1f ps, worst hold %.1f ps" $result \
    $level $level $::env(CORNER) [file tail $sdc] $inputs [sta::worst_slack -max] [sta::worst_slack -min]]
}

} message]} {
  puts "$result: FAIL, $message"
  exit 1
}
