set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level.tcl
source flow/back_end.tcl
source flow/platform.tcl
set_thread_count 4

read_db $out/final.odb
read_spef $out/final.spef

# CONSTRAINTS
# The routed tree is propagated, so the views carry the block's own clock latency. write_timing_model counts a
# port's driving cell into every arc, so the views are written from the constraints without set_driving_cell.
set handle [open constraints/$level.func.sdc]
set lines [split [read $handle] \n]
close $handle
file mkdir $out/views
set handle [open $out/views/$level.sdc w]
puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
close $handle
set ::clock_tree_built 1
read_sdc $out/views/$level.sdc

# The registers' mean clock arrival behind the clock pin, which the top's tree allows for. It is read from the
# same constraints as the views, without the driving cells: at the top the pin is driven by the top's tree,
# not by the BUFx2 that the block's own constraints put on every input. With that cell the bank reads
# 250.9 ps (its sign-off, R9), without it 196.1 ps; the order against write_timing_model does not matter.
set handle [open $out/views/$level.$corner_name.latency w]
puts $handle [format "%.1f" [mean_clock_arrival core_clk]]
close $handle
puts "views: $corner_name, mean register clock arrival [exec cat $out/views/$level.$corner_name.latency] ps"

# PORT REGISTER LATENCY
# The top's tree matches a bank's clock pin by the registers behind the bank's ports, which see the clock
# later than the bank's mean (218.5 ps against 196.1 ps at the slow corner in R14).
source flow/port_cone.tcl
set port_register_names [dict create]
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[regexp {^(core_clk|cfg_clk|core_rst_n|cfg_rst_n|scan_en|test_mode|scan_in|scan_out)} [$bterm getName]] ||
      [$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getIoType] eq "INPUT"} {
    set found [registers_after [$bterm getNet] 0]
  } else {
    set found [register_before [$bterm getNet] 0]
  }
  foreach inst $found {
    dict set port_register_names [$inst getName] 1
  }
}
lassign [::clock_arrival::measure core_clk] measured_clock measured_pins measured_means
set port_total 0.0
set port_count 0
dict for {pin corners} $measured_pins {
  if {![dict exists $port_register_names [[sta::sta_to_db_inst [$pin instance]] getName]]} continue
  set port_total [expr {$port_total + [sta::time_sta_ui [dict get $corners $corner_name]]}]
  incr port_count
}
if {!$port_count} {
  error "views: no port register found behind the ports"
}
set handle [open $out/views/$level.$corner_name.port_latency w]
puts $handle [format "%.1f" [expr {$port_total / $port_count}]]
close $handle
puts "views: $corner_name, mean port register clock arrival [exec cat $out/views/$level.$corner_name.port_latency] ps\
  over $port_count registers"

# The outline, and the functional constraints with every port budget resolved against this layout's clock
# arrival, from the constraints as they stand
if {$corner_name eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $out/views/$level.lef
  write_sdc -no_timestamp $out/views/$level.func.resolved.sdc
}

# INPUT SLEW
# The model's checks at its inputs are single values, taken at the slew that the constraints give. From an
# ideal edge the bank's req_in_set[5] read -72.7 ps of setup, while at the top its pin saw 168 ps of slew and
# the first buffer behind it took 102 ps in flat timing (F3: -46.2 ps into u_bank_7, +3.0 ps in the top's own
# view). Setup is now taken at a slew of $view_input_slew ps and every data input carries that as its
# max_transition, so the top's repair holds its pins to it. Hold is still taken from an ideal edge, which
# gives the shortest path behind the pin.
set view_input_slew 60.0
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set data_inputs {}
set data_names [dict create]
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_ports} continue
  lappend data_inputs $port
  dict set data_names [get_full_name $port] 1
}
set_input_transition -max $view_input_slew $data_inputs
set_input_transition -min 0 $data_inputs

# VIEWS
# One corner a session, since a session with several corners gives every view the slow clock-to-output
set view_file $out/views/$level.$corner_name.lib
write_timing_model -library_name ${level}_$corner_name -cell_name $level $view_file

# BUDGETS IN THE VIEWS
# The views hold the top to the bank's published budgets, not to the bank's own paths. Each data input's
# checks are lengthened by the slack that the bank leaves at its budget, and at the slow corner each output's
# clock-to-output arc as well, so a top that meets the views keeps every budget. The fast view's outputs stay
# as the bank is, since a later output there would hide hold misses at the top. The slow view's outputs then
# read late for hold, which flat timing checks on both netlists.
set budget_slack [dict create]
if {$views_carry_budgets} {
  foreach port [concat $data_inputs [all_outputs]] {
    set name [get_full_name $port]
    if {[regexp {^scan_} $name]} continue
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {$slack ne "" && abs($slack) < 1e6 && $slack > 0} {
        dict set budget_slack $name $side $slack
      }
    }
  }
  puts "views: $corner_name, [dict size $budget_slack] ports hold slack at their budgets"
}
# The views and flat timing read the bank's register latency apart by up to 2.5 ps either way (R14 against
# F8 2.5 ps tighter, R25 against F13 1.6 ps looser), so a carried input budget is held 3 ps inside.
set view_input_guard 3.0
proc input_guard_of {name} {
  global view_input_guard
  return [expr {[budget_slack_of $name max] > 0 ? $view_input_guard : 0.0}]
}
proc budget_slack_of {name side} {
  global budget_slack
  if {[dict exists $budget_slack $name $side]} {
    return [dict get $budget_slack $name $side]
  }
  return 0.0
}

# CHECKS WITH DERATES
# The model's setup and hold values at the inputs leave out the constraints' derates and uncertainty (the
# same model came out with and without them), so at the top the bank's own 5% on the paths behind its pins
# was missing (about 20 ps of F3's -46.2 ps into u_bank_7). Each data input is timed again from a zero
# delay at the pin, and its setup and hold become what the derated paths need, less the bank's uncertainty,
# which the top adds itself. A value is only ever made longer.
set period [get_property [get_clocks core_clk] period]
set handle [open constraints/$level.func.sdc]
set constraints_text [read $handle]
close $handle
if {![regexp {set_clock_uncertainty -setup ([0-9.]+)} $constraints_text -> setup_uncertainty] ||
    ![regexp {set_clock_uncertainty -hold ([0-9.]+)} $constraints_text -> hold_uncertainty]} {
  error "views: no clock uncertainty in constraints/$level.func.sdc"
}
# A port's zero delay goes on the clock of its own budget: the constraints' clock-arrival helper refuses to
# move a budget with a reference pin to another clock (the top's AXI ports belong to cfg_clk).
set clock_port_of [dict create]
foreach clock [all_clocks] {
  dict set clock_port_of [get_name $clock] [get_full_name [lindex [get_property $clock sources] 0]]
}
set port_clock [dict create]
foreach port $data_inputs {
  foreach clock [all_clocks] {
    if {![catch {set_input_delay -clock $clock -max 0 $port; set_input_delay -clock $clock -min 0 $port}]} {
      dict set port_clock [get_full_name $port] [get_name $clock]
      break
    }
  }
  if {![dict exists $port_clock [get_full_name $port]]} { error "views: no clock takes a delay at [get_full_name $port]" }
}
# With one clock every check relates to it. With several, each check relates to the clock of the worst path
# from the port, over the shorter of the two clocks' periods (the 2:1 crossing of cfg_clk and core_clk is
# synchronous, with rising edges together).
proc worst_target {port side} {
  set ends [find_timing_paths -from $port -path_delay $side -group_path_count 1]
  if {![llength $ends]} { return "" }
  return [get_name [[lindex $ends 0] target_clk]]
}
set derated_checks [dict create]
foreach port $data_inputs {
  set setup_slack [get_property $port slack_max]
  set hold_slack [get_property $port slack_min]
  if {$setup_slack eq "" || $hold_slack eq "" || abs($setup_slack) > 1e6 || abs($hold_slack) > 1e6} continue
  set name [get_full_name $port]
  set setup_period $period
  if {[llength [all_clocks]] == 1} {
    set setup_clock [dict get $port_clock $name]
    set hold_clock $setup_clock
  } else {
    set setup_clock [worst_target $port max]
    set hold_clock [worst_target $port min]
    if {$setup_clock eq "" || $hold_clock eq ""} continue
    set setup_period [expr {min([get_property [get_clocks [dict get $port_clock $name]] period],
                                [get_property [get_clocks $setup_clock] period])}]
  }
  dict set derated_checks $name [dict get $clock_port_of $setup_clock] setup_rising \
    [expr {$setup_period - $setup_uncertainty - $setup_slack + [budget_slack_of $name max] + [input_guard_of $name]}]
  dict set derated_checks $name [dict get $clock_port_of $hold_clock] hold_rising \
    [expr {-$hold_slack - $hold_uncertainty + [budget_slack_of $name min]}]
}

# The top derates the views' arcs as its own cells, so an output arc is raised by its slack less that derate
if {![regexp {set_timing_derate -late ([0-9.]+) -cell_delay\n} $constraints_text -> late_derate]} {
  error "views: no late cell derate in constraints/$level.func.sdc"
}

# A raised arc meets its budget at the load that the bank is closed at. The top's buffers beside the bank
# outputs load most of them with about 1 fF, where R25's slow view read rsp_out_data[21] 15.7 ps earlier
# than at 6 fF, so below that load a raised arc keeps its value there.
if {$views_carry_budgets && ![regexp {set_load ([0-9.]+) \[all_outputs\]} $constraints_text -> closed_load]} {
  error "views: no output load in constraints/$level.func.sdc"
}
proc value_at {loads values load} {
  for {set index 1} {$index < [llength $loads]} {incr index} {
    if {$load <= [lindex $loads $index] || $index == [llength $loads] - 1} break
  }
  set low [lindex $loads [expr {$index - 1}]]
  set high [lindex $loads $index]
  set from [lindex $values [expr {$index - 1}]]
  set to [lindex $values $index]
  return [expr {$from + ($to - $from) * ($load - $low) / ($high - $low)}]
}

# The views' data inputs carry the slew limit and the derated checks
set handle [open $view_file]
set lines [split [read $handle] \n]
close $handle
set edited {}
set limited 0
set lengthened 0
set raised 0
set table_kind ""
set pin ""
set related ""
set check ""
foreach line $lines {
  if {[regexp {^\s*pin\("?([^")]+)"?\)} $line -> name]} {
    set pin $name
    set related ""
    set check ""
  }
  if {[regexp {related_pin : "([^"]+)";} $line -> clock_pin]} {
    set related $clock_pin
    set check ""
  }
  if {[regexp {timing_type : (\w+);} $line -> type]} {
    set check $type
  }
  if {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} $line -> table]} {
    set table_kind $table
    set table_loads {}
  }
  if {[regexp {^\s*index_1\("([-0-9.eE, ]+)"\);} $line -> row]} {
    set table_loads [lmap value [split $row ,] {string trim $value}]
  }
  if {$corner_name eq "slow" && $check eq "rising_edge" && $table_kind in {cell_rise cell_fall} &&
      [regexp {^(\s*)values\("([-0-9.eE, ]+)"\);} $line -> indent row] && [budget_slack_of $pin max] > 0} {
    set raise [expr {[budget_slack_of $pin max] / $late_derate}]
    set values [lmap value [split $row ,] {string trim $value}]
    if {[llength $table_loads] != [llength $values] || [llength $values] < 2} {
      error "views: $pin $table_kind has [llength $values] values for [llength $table_loads] loads"
    }
    set floor [value_at $table_loads $values $closed_load]
    set line [format {%svalues("%s");} $indent [join [lmap value $values {format %.5f [expr {max($value, $floor) + $raise}]}] ,]]
    incr raised
  }
  if {[regexp {^(\s*)values\("([-0-9.eE]+)"\);} $line -> indent value] && \
      [dict exists $derated_checks $pin $related $check]} {
    set wanted [dict get $derated_checks $pin $related $check]
    if {$wanted > $value} {
      set line [format {%svalues("%.5f");} $indent $wanted]
      incr lengthened
    }
  }
  lappend edited $line
  if {[regexp {^(\s*)direction : input;} $line -> indent] && [dict exists $data_names $pin]} {
    lappend edited "${indent}max_transition : $view_input_slew;"
    incr limited
  }
}
set handle [open $view_file w]
puts -nonewline $handle [join $edited \n]
close $handle
puts "views: $corner_name, $limited data inputs limited to $view_input_slew ps, $lengthened check values lengthened,\
  $raised output delay tables raised to the budgets"
