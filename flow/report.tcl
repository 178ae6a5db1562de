set level $::env(LEVEL)
set out $::env(OUT)
set stage $::env(STAGE)
source flow/$level.tcl
source flow/platform.tcl

read_db $out/$stage.odb
source $platform/setRC.tcl
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement
file mkdir $out/reports
set report [open $out/reports/$stage.rpt w]

# AREA AND CELLS
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] * [$core dy] / $dbu / $dbu}]
set cells 0
set cell_area 0.0
set taps 0
set tap_area 0.0
set macros 0
set macro_area 0.0
set flops 0
set buffers 0
set flavours {L 0 R 0 SL 0}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    incr macros
    set macro_area [expr {$macro_area + $area}]
  } elseif {[string match TAPCELL* $name]} {
    incr taps
    set tap_area [expr {$tap_area + $area}]
  } else {
    incr cells
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
      dict incr flavours $flavour
    }
    if {[regexp {^(SDFH|DFF)} $name]} {
      incr flops
    }
    if {[regexp {^BUF} $name]} {
      incr buffers
    }
  }
}
set utilisation [expr {($cell_area + $tap_area + $macro_area) / $core_area}]
puts $report "stage $stage of $level at the slow corner, placement parasitics"
puts $report [format "core %.3f x %.3f um, %.1f um2" [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $core_area]
puts $report [format "cells %d (%.1f um2), of which flops %d and buffers %d" $cells $cell_area $flops $buffers]
puts $report [format "taps %d (%.1f um2), macros %d (%.1f um2)" $taps $tap_area $macros $macro_area]
puts $report [format "utilisation %.1f%% (cells, taps and macros over the core)" [expr {100 * $utilisation}]]
dict for {flavour count} $flavours {
  puts $report [format "flavour %-2s %6d cells %5.1f%%" $flavour $count [expr {100.0 * $count / $cells}]]
}

# TIMING
puts $report [format "setup WNS %.1f ps, TNS %.1f ps" [sta::worst_slack -max] [sta::total_negative_slack -max]]
close $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {fanout cap slew} \
  -digits 1 > $out/reports/$stage.paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $out/reports/$stage.electrical.rpt
check_setup -verbose > $out/reports/$stage.check_setup.rpt
puts [exec cat $out/reports/$stage.rpt]
