# FLAT TIMING ACROSS BOTH LEVELS
# Times the top's final netlist with every bank instance's own final netlist and extracted parasitics, one
# corner and one mode a session, so that the clock reaches each bank flop through the top's tree and the
# bank's own. Run by sta:
#   CORNER=slow|fast MODE=func|shift TOP_NETLIST= TOP_SPEF= BANK_NETLIST= BANK_SPEF= REPORT= sta -exit THIS
# SDC may name another constraint file (the planted fault uses it). Prints one FLAT line and exits 1 when
# a slack is negative, a bank instance is missing or a net of either level has no parasitics.
set corner $::env(CORNER)
set mode $::env(MODE)
set report $::env(REPORT)
set sdc [expr {[info exists ::env(SDC)] ? $::env(SDC) : "constraints/atg_top.$mode.sdc"}]
set corner_tag [dict get {slow SS fast FF} $corner]
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBERTY
# The same libraries as flow/platform.tcl, which sta cannot source (it suppresses messages by an OpenROAD
# command). The SRAM and register file have a typical view only; the top's constraints give them a wider
# derate.
foreach flavour {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner_tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner_tag}_nldm_220123.lib
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

# NETLISTS AND PARASITICS
read_verilog $::env(BANK_NETLIST)
read_verilog $::env(TOP_NETLIST)
link_design atg_top
read_spef $::env(TOP_SPEF)
set banks {}
foreach instance [get_cells -quiet u_bank_*] {
  lappend banks [get_name $instance]
}
set failures {}
if {[llength $banks] != 8} {
  lappend failures "[llength $banks] bank instances, not 8"
}
foreach bank $banks {
  read_spef -path $bank $::env(BANK_SPEF)
}

# CONSTRAINTS
# The routed trees are propagated at both levels, which the constraints' port budgets read
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# RESULTS
set handle [open $report w]
puts $handle "flat timing of atg_top with [llength $banks] banks, $mode mode, $corner corner"
puts $handle "netlists $::env(TOP_NETLIST) $::env(BANK_NETLIST)"
puts $handle "parasitics $::env(TOP_SPEF) and $::env(BANK_SPEF) under each bank instance"
puts $handle "constraints $sdc"
close $handle
report_parasitic_annotation -report_unannotated > $report.annotation
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay min -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {slew cap input_pins} -digits 1 >> $report
report_checks -path_delay min -fields {slew cap input_pins} -digits 1 >> $report

set setup_wns [sta::time_sta_ui [sta::worst_slack_cmd max]]
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set hold_wns [sta::time_sta_ui [sta::worst_slack_cmd min]]
set hold_tns [sta::time_sta_ui [sta::total_negative_slack_cmd min]]
set endpoints [llength [sta::endpoints]]

# Every driver of a net with a load carries extracted parasitics. Drivers whose net reaches nothing else
# (the tree's dummy loads, unused macro outputs) have no parasitics to carry.
set handle [open $report.annotation r]
set text [read $handle]
close $handle
if {![regexp {Found (\d+) unannotated drivers} $text -> listed]} {
  lappend failures "annotation report not parsed"
  set listed 0
}
set floating 0
set unannotated {}
foreach line [split $text \n] {
  if {![regexp {^ (\S+)$} $line -> name]} continue
  set net [get_nets -quiet -of_objects [get_pins -quiet $name]]
  if {$net eq "" || [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] < 2} {
    incr floating
  } else {
    lappend unannotated $name
  }
}
if {$floating + [llength $unannotated] != $listed} {
  lappend failures "annotation report lists $listed drivers, [expr {$floating + [llength $unannotated]}] read"
}
if {[llength $unannotated]} {
  lappend failures "[llength $unannotated] drivers without parasitics, such as [lindex $unannotated 0]"
}
set handle [open $report a]
puts $handle "parasitics: $listed drivers unannotated, $floating of them drive no load"
close $handle
foreach {name value} [list setup $setup_wns hold $hold_wns] {
  if {![string is double -strict $value]} {
    lappend failures "$name slack not found"
  } elseif {$value < 0} {
    lappend failures [format "%s slack %.1f ps" $name $value]
  }
}
set line [format "FLAT %s %s: setup WNS %.1f ps, TNS %.1f ps; hold WNS %.1f ps, TNS %.1f ps; %d endpoints; %s" \
  $mode $corner $setup_wns $setup_tns $hold_wns $hold_tns $endpoints \
  [expr {[llength $failures] ? "FAIL ([join $failures {, }])" : "pass"}]]
set handle [open $report a]
puts $handle $line
close $handle
puts $line
exit [expr {[llength $failures] ? 1 : 0}]
