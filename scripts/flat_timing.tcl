# FLAT TIMING ACROSS BOTH LEVELS
# Times the top's final netlist with every bank instance's own final netlist and extracted parasitics, one
# corner and one mode a session, so that the clock reaches each bank flop through the top's tree and the
# bank's own. Run by sta:
#   CORNER=slow|fast MODE=func|shift TOP_NETLIST= TOP_SPEF= BANK_NETLIST= BANK_SPEF= REPORT= sta -exit THIS
# SDC may name another constraint file (check-flat gives the resolved ones, the planted fault a changed
# copy), and TOP_DEF the top's DEF, from which the banks' orientations are read. Prints one FLAT line and
# exits 1 when a slack is negative, a bank instance is missing, a net of either level has no parasitics or a
# bank's boundary has no timed path.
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

# BANK BOUNDARIES
# The worst slack of the paths through each bank's inputs and through its outputs. For the budgets, a bank
# pin is hierarchical and has no timing node, so it is read at the cells on its net: the arrival at the
# bank's own loads for an input, the required time carried back to the bank's driver from the outside
# loads for an output. These go to REPORT.pins with the bank's mean early and late register latency and
# the clock's early and late arrival at the bank's clock pin.
set orientations {}
set def_orientations {N R0 S R180 W R90 E R270 FN MY FS MX FW MX90 FE MY90}
if {[info exists ::env(TOP_DEF)] && [file readable $::env(TOP_DEF)]} {
  set handle [open $::env(TOP_DEF) r]
  while {[gets $handle line] >= 0} {
    if {[string first u_bank_ $line] >= 0
        && [regexp {^\s*- (u_bank_\d+) \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) (\S+) ;} $line -> name placed]} {
      dict set orientations $name [dict get $def_orientations $placed]
    }
    if {[string match "END COMPONENTS*" $line]} break
  }
  close $handle
} else {
  lappend failures "no top DEF for the bank orientations"
}

# Unreached pins read INF or NaN, which Tcl takes for numbers
proc finite {value} {
  expr {[regexp {^-?\d+(\.\d*)?([eE][-+]?\d+)?$} $value] && abs($value) < 1e9}
}

proc pin_times {pin min_max} {
  set times {}
  foreach edge {rise fall} {
    set slack [get_property $pin slack_${min_max}_$edge]
    set arrival [get_property $pin arrival_${min_max}_$edge]
    if {[finite $slack] && [finite $arrival]} {
      lappend times [list $edge $arrival $slack]
    }
  }
  return $times
}

set macros {fakeram_256x128 fakeregfile_128x64}
set clock_pins {}
foreach pin [all_registers -clock_pins] {
  if {[[[$pin instance] cell] name] in $macros} continue
  if {[regexp {^(u_bank_\d+)/} [get_full_name $pin] -> bank]} { dict lappend clock_pins $bank $pin }
}

# CLOCK PATH COMMON TO LAUNCH AND CAPTURE
# A pin's own slack takes the common-path credit of another path than its worst: on T14 the load of
# u_bank_3/miss_set[7] read 372.9 ps where the worst path through it had 332.1 ps. The bank pins are
# therefore read with the credit switched off, and every time then takes the credit of the clock path that
# every register of the top and every bank share, from the clock port to the buffer behind which the
# banks' feed branches off (14.9 ps at the slow corner on F11's database). A path between two banks
# shares more, so this never credits too much. The top's registers on another clock have no path to a
# bank pin.
proc bank_pin_loads {bank pin} {
  set inside {}
  set outside {}
  set connected [$pin connected_pin_iterator]
  while {[$connected has_next]} {
    set other [$connected next]
    if {![$other is_leaf]} continue
    if {[string match $bank/* [get_full_name $other]]} { lappend inside $other } else { lappend outside $other }
  }
  $connected finish
  return [list $inside $outside]
}

proc clock_driver {pin} {
  set connected [$pin connected_pin_iterator]
  set driver ""
  while {[$connected has_next]} {
    set other [$connected next]
    if {[$other is_leaf] && [$other is_driver]} { set driver $other }
  }
  $connected finish
  if {$driver eq ""} { return "" }
  set inputs {}
  foreach input [get_pins -quiet -of_objects [$driver instance] -filter "direction == input"] {
    if {[sta::is_clock $input]} { lappend inputs $input }
  }
  return [list $driver [expr {[llength $inputs] == 1 ? [lindex $inputs 0] : ""}]]
}

set bank_chain {}
set pin [lindex [dict get $clock_pins [lindex [lsort -dictionary $banks] 0]] 0]
while {$pin ne ""} {
  set step [clock_driver $pin]
  if {$step eq ""} break
  lassign $step driver pin
  lappend bank_chain $driver
}
set bank_depth [dict create]
foreach driver $bank_chain {
  dict set bank_depth [get_full_name $driver] [dict size $bank_depth]
}
set met [dict create]
set common_depth ""
foreach pin [all_registers -clock_pins] {
  if {[regexp {^u_bank_\d+/} [get_full_name $pin]]} continue
  set walked {}
  set meeting ""
  while {$pin ne ""} {
    set step [clock_driver $pin]
    if {$step eq ""} break
    lassign $step driver pin
    set name [get_full_name $driver]
    if {[dict exists $met $name]} { set meeting [dict get $met $name]; break }
    lappend walked $name
    if {[dict exists $bank_depth $name]} { set meeting [dict get $bank_depth $name]; break }
  }
  foreach name $walked { dict set met $name $meeting }
  if {$meeting ne "" && ($common_depth eq "" || $meeting > $common_depth)} { set common_depth $meeting }
}
if {$common_depth eq ""} {
  lappend failures "no clock path common to the top and the banks"
  set common_credit 0.0
} else {
  set common_pin [lindex $bank_chain $common_depth]
  set common_credit [expr {[get_property $common_pin arrival_max_rise] - [get_property $common_pin arrival_min_rise]}]
  if {![finite $common_credit] || $common_credit < 0} {
    lappend failures "no clock arrival at [get_full_name $common_pin]"
    set common_credit 0.0
  }
  set handle [open $report a]
  puts $handle [format "common clock path: to %s, credit %.1f ps" [get_full_name $common_pin] $common_credit]
  close $handle
}
sta::set_crpr_enabled 0

set handle [open $report.pins w]
set through_of [dict create]
foreach bank [lsort -dictionary $banks] {
  set latencies {}
  foreach pin [expr {[dict exists $clock_pins $bank] ? [dict get $clock_pins $bank] : {}}] {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {[finite $early] && [finite $late]} {
      lappend latencies [list $early $late]
    }
  }
  if {[llength $latencies]} {
    set early [expr {[tcl::mathop::+ {*}[lmap pair $latencies { lindex $pair 0 }]] / [llength $latencies]}]
    set late [expr {[tcl::mathop::+ {*}[lmap pair $latencies { lindex $pair 1 }]] / [llength $latencies]}]
  } else {
    lappend failures "no clocked register in $bank"
  }

  set through {input {} output {}}
  set clock_early {}
  set clock_late {}
  foreach pin [get_pins $bank/*] {
    set port [string range [get_full_name $pin] [string length $bank/] end]
    set direction [get_property $pin direction]
    lassign [bank_pin_loads $bank $pin] inside outside
    set clocked 0
    foreach other $inside {
      if {![sta::is_clock $other] || ![$other is_load]} continue
      set clocked 1
      set arrival [get_property $other arrival_min_rise]
      if {[finite $arrival] && ($clock_early eq "" || $arrival < $clock_early)} { set clock_early $arrival }
      set arrival [get_property $other arrival_max_rise]
      if {[finite $arrival] && ($clock_late eq "" || $arrival > $clock_late)} { set clock_late $arrival }
    }
    if {$clocked} continue
    dict lappend through $direction $pin

    if {$direction eq "input"} {
      set ends [lmap other $inside { expr {[$other is_load] ? $other : [continue]} }]
      set side in
    } else {
      set ends [lmap other $outside { expr {[$other is_load] ? $other : [continue]} }]
      set drivers [lmap other $inside { expr {[$other is_driver] ? $other : [continue]} }]
      set side out
    }

    # Inputs: latest and earliest arrival at the bank's loads. Outputs: the required time carried back to
    # the bank's driver along each outside load, for the same edge. Both then take the common-path credit.
    foreach {check min_max} {setup max hold min} {
      set slack {}
      set time {}
      foreach end $ends {
        foreach entry [pin_times $end $min_max] {
          lassign $entry edge arrival end_slack
          if {$slack eq "" || $end_slack < $slack} { set slack $end_slack }
          if {$side eq "in"} {
            set value [expr {$min_max eq "max" ? $arrival - $common_credit : $arrival + $common_credit}]
          } else {
            set value {}
            foreach driver $drivers {
              set driven [get_property $driver arrival_${min_max}_$edge]
              if {![finite $driven]} continue
              set value [expr {$min_max eq "max" ? $driven + $end_slack + $common_credit :
                               $driven - $end_slack - $common_credit}]
            }
            if {$value eq ""} continue
          }
          # The worst arrival (inputs) or the tightest required time (outputs) of each check
          set later [expr {($min_max eq "max") == ($side eq "in")}]
          if {$time eq "" || ($later ? $value > $time : $value < $time)} { set time $value }
        }
      }
      if {$slack eq ""} {
        puts $handle [format "PIN %s %s %s %s none none" $bank $side $port $check]
        continue
      }
      puts $handle [format "PIN %s %s %s %s %.2f %.2f" $bank $side $port $check $slack $time]
    }
  }
  if {[llength $latencies] && $clock_early ne "" && $clock_late ne ""} {
    puts $handle [format "LATENCY %s %d %.2f %.2f %.2f %.2f" $bank [llength $latencies] $early $late \
      $clock_early $clock_late]
  } else {
    lappend failures "no clock latency for $bank"
  }

  dict set through_of $bank $through
}
close $handle

# The slack through each bank's pins, with the credit again
sta::set_crpr_enabled 1
set rows {}
foreach bank [lsort -dictionary $banks] {
  set worst {}
  foreach {key min_max direction} {setup_in max input setup_out max output hold_in min input hold_out min output} {
    set slack {}
    set pins [dict get $through_of $bank $direction]
    if {[llength $pins]} {
      foreach end [find_timing_paths -through $pins -path_delay $min_max -group_path_count 1] {
        set value [sta::time_sta_ui [$end slack]]
        if {[finite $value] && ($slack eq "" || $value < $slack)} { set slack $value }
      }
    }
    dict set worst $key $slack
  }

  set orientation [expr {[dict exists $orientations $bank] ? [dict get $orientations $bank] : "none"}]
  if {$orientation eq "none"} { lappend failures "no orientation for $bank" }
  set row [list $bank $orientation $mode $corner]
  dict for {key slack} $worst {
    if {$slack eq ""} {
      lappend failures "no timed path for $key of $bank"
      lappend row none
    } else {
      lappend row [format %.1f $slack]
    }
  }
  lappend rows $row
}

set handle [open $report a]
puts $handle "\nbank boundaries: worst slack through the bank pins (ps)"
puts $handle [format "%-5s %-9s %-6s %-5s %-6s %9s %9s %9s %9s" "" bank orient mode corner \
  "setup in" "setup out" "hold in" "hold out"]
foreach row $rows {
  puts $handle [format "%-5s %-9s %-6s %-5s %-6s %9s %9s %9s %9s" BANK {*}$row]
}
puts $handle "end of bank boundaries"
close $handle

# CLOCK PIN CROSSING
# The worst slack between the two clocks, each way. The functional constraints add the clock pins' skew
# to the uncertainty across the crossing, so the skew that the gateway tolerates is that skew plus these.
set handle [open $report a]
foreach {launch capture} [expr {$mode eq "func" ? {core_clk cfg_clk cfg_clk core_clk} : {}}] {
  foreach {check min_max} {setup max hold min} {
    set paths [find_timing_paths -from [get_clocks $launch] -to [get_clocks $capture] -path_delay $min_max \
      -group_path_count 1]
    if {![llength $paths]} {
      lappend failures "no $check path from $launch to $capture"
      continue
    }
    set path [lindex $paths 0]
    puts $handle [format "crossing %s to %s: %s slack %.1f ps at %s" $launch $capture $check \
      [get_property $path slack] [get_full_name [get_property $path endpoint]]]
  }
}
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
