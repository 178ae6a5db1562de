set level $::env(LEVEL)
set out $::env(OUT)
set mode $::env(ECO_WIRE_MODE)   ;# find or apply
source flow/$level.tcl
source flow/back_end.tcl
source flow/corners.tcl

# REPEATER ECO
# The threshold ECO keeps every wire, so it cannot mend a path whose time goes into one long wire. On D16 the
# only endpoint left failing was u_control.event_double[3] (-27.4 ps): the buffer beside u_bank_3's
# ecc_double pin drove 183 um of wire to the register in the control block alone, 85.5 ps of wire with a
# slew of 259 ps at the register, which took 77.8 ps of setup time. A repeater halfway along splits the
# wire. This stage runs after the threshold ECO: in a first session it extracts the ECO's database and
# lists each wire longer than eco_wire_length on a path that still fails setup, and in a second session
# (extraction drops the router's patches from the database in memory) it puts a repeater at the middle of
# each listed wire, legalises the repeaters alone, and routes the changed nets again on top of the kept
# routing. Where nothing is listed, the database is written unchanged.
# The same two sessions also mend hold. On D16 with its repeater, the threshold ECO's last hold swaps had
# left remap_read_agent[22] (from west_req_data[312] through two BUFx2 in RVT, the slowest flavour) at
# +0.3 ps in the flow's extraction, and sign-off read it at -0.9 ps. Each endpoint under eco_wire_hold_margin
# at the fast corner whose setup slack leaves room gets a BUFx2 in RVT beside its pin.
set eco_wire_length 100.0                        ;# um from the driver's pin to the load's
set eco_wire_buffer BUFx12f_ASAP7_75t_SL
set eco_wire_hold_margin 2.5                     ;# ps; sign-off read 1.2 ps less than the flow on D16
set eco_wire_hold_setup 30.0                     ;# ps of setup slack that a hold buffer needs
set eco_wire_hold_buffer BUFx2_ASAP7_75t_R
set eco_wire_list $out/eco_wire.txt

proc pin_xy {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  if {$iterm eq "NULL"} { return {} }
  lassign [$iterm getAvgXY] ok x y
  if {!$ok} { return {} }
  return [list $x $y]
}

if {$mode eq "find"} {
  read_db $out/eco.odb
  source $platform/setRC.tcl
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/eco_wire_before.spef
  read_spef -corner slow $out/eco_wire_before.spef
  read_spef -corner fast $out/eco_wire_before.spef
  set ::clock_tree_built 1
  read_sdc constraints/$level.func.sdc
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set entries {}
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set start [get_full_name [get_property $end startpoint]]
    # the path's pins run from the endpoint back to the start: a load's input pin is followed by its driver
    set pins [[$end path] pins]
    for {set i 0} {$i < [llength $pins] - 1} {incr i} {
      set load [lindex $pins $i]
      set driver [lindex $pins [expr {$i + 1}]]
      if {[get_full_name $load] eq $start} break
      if {[get_property $load direction] ne "input" || [get_property $driver direction] ne "output"} continue
      set load_xy [pin_xy $load]
      set driver_xy [pin_xy $driver]
      if {![llength $load_xy] || ![llength $driver_xy]} continue
      set length [expr {(abs([lindex $load_xy 0] - [lindex $driver_xy 0]) \
        + abs([lindex $load_xy 1] - [lindex $driver_xy 1])) / double($dbu)}]
      if {$length > $eco_wire_length} {
        lappend entries [list wire [get_full_name $load] [expr {([lindex $load_xy 0] + [lindex $driver_xy 0]) / 2}] \
          [expr {([lindex $load_xy 1] + [lindex $driver_xy 1]) / 2}] [format %.1f $length] \
          [format %.1f [get_property $end slack]]]
      }
    }
  }
  set entries [lsort -unique $entries]
  # Every path is read before a pin's setup slack is asked for, which leaves the paths stale (a crash in
  # the path's properties otherwise)
  set hold_ends {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_wire_hold_margin] {
    lappend hold_ends [list [get_property $end endpoint] [format %.1f [get_property $end slack]]]
  }
  set holds {}
  foreach hold_end $hold_ends {
    lassign $hold_end pin hold
    set setup [get_property $pin slack_max]
    if {![string is double -strict $setup] || $setup < $eco_wire_hold_setup} {
      puts "eco_wire: hold $hold ps at [get_full_name $pin] left, setup slack $setup ps"
      continue
    }
    set xy [pin_xy $pin]
    if {![llength $xy]} {
      puts "eco_wire: hold $hold ps at [get_full_name $pin] left, not a cell's pin"
      continue
    }
    lappend holds [list hold [get_full_name $pin] {*}$xy 0 $hold]
  }
  set handle [open $eco_wire_list w]
  foreach entry [concat $entries [lsort -unique $holds]] {
    puts $handle [join $entry " "]
    if {[lindex $entry 0] eq "wire"} {
      puts "eco_wire: [lindex $entry 1], [lindex $entry 4] um from its driver, path slack [lindex $entry 5] ps"
    } else {
      puts "eco_wire: [lindex $entry 1], hold slack [lindex $entry 5] ps"
    }
  }
  close $handle
  puts "eco_wire: [llength $entries] wires and [llength [lsort -unique $holds]] hold endpoints listed"
  exit
}

# APPLY
read_db $out/eco.odb
source $platform/setRC.tcl
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
set block [ord::get_db_block]
set handle [open $eco_wire_list]
set lines [split [string trim [read $handle]] \n]
close $handle
if {![llength $lines]} {
  puts "eco_wire: no wire listed, the database is unchanged"
  write_db $out/eco_wire.odb
  exit
}

set_thread_count [expr {$level eq "atg_top" ? 14 : 8}]
# Every placed cell keeps its place; only the repeaters are legalised
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
set count 0
set touched {}
foreach line $lines {
  # Names hold brackets and backslashes, so each line is split at spaces, the name between the kind and
  # the last four fields
  set fields [split $line " "]
  set kind [lindex $fields 0]
  set load_name [join [lrange $fields 1 end-4] " "]
  lassign [lrange $fields end-3 end] x y length slack
  set pin [get_pins -quiet [string map {[ \\[ ] \\]} $load_name]]
  if {![llength $pin]} { set pin [get_pins -quiet $load_name] }
  if {![llength $pin]} { error "eco_wire: no pin $load_name" }
  set net [[sta::sta_to_db_pin $pin] getNet]
  incr count
  # insert_buffer makes the names unique with a number of its own
  if {$kind eq "wire"} {
    set cell $eco_wire_buffer
    set what "$length um, path slack $slack ps"
  } else {
    set cell $eco_wire_hold_buffer
    set what "hold slack $slack ps"
  }
  set repeater [sta::sta_to_db_inst [insert_buffer -buffer_cell $cell -load_pins $pin \
    -buffer_name eco_${kind}_$count -net_name eco_${kind}_net_$count]]
  $repeater setLocation $x $y
  $repeater setPlacementStatus PLACED
  lappend touched $net [[$repeater findITerm Y] getNet]
  puts "eco_wire: [$repeater getName] on [$net getName] before $load_name ($what)"
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
global_connect
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# ROUTING OF THE CHANGED NETS
# Global routing gives every net its guides again; the detailed router keeps the nets that have wires and
# routes the changed ones.
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layers adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layers $adjustment
}
global_route -congestion_report_file $out/reports/congestion_eco_wire.rpt
detailed_route -output_drc $out/reports/eco_wire_drc.rpt -verbose 1
if {![design_is_routed]} {
  error "eco_wire: some nets are not routed"
}
write_db $out/eco_wire.odb
