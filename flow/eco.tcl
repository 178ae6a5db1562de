set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level.tcl
source flow/back_end.tcl
source flow/corners.tcl

read_db $out/route.odb
source $platform/setRC.tcl
set_dont_use $dont_use
set block [ord::get_db_block]

# EXTRACTION
# One set of rules serves both corners, and the SPEF is read for each, as at the final stage
define_process_corner -ext_model_index 0 X
proc extract_for_corners {file} {
  global platform
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $file
  read_spef -corner slow $file
  read_spef -corner fast $file
}
extract_for_corners $out/eco_before.spef

# The port budgets count from the registers' mean clock arrival, so the constraints follow the extraction
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
report_stage_timing $out/reports/eco_before.rpt "routed, extracted, before the ECO"

# THRESHOLD SWAPS
# The three flavours of a cell share their outline and pins, so a swap keeps every wire. The router here
# does not route a few changed nets alone: on a routed bank it laid new wires over the old ones (344,000
# violations halfway through its first pass), so the ECO changes nothing that needs a wire.
proc cell_states {block} {
  set states [dict create]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    dict set states [$inst getName] [list [$master getWidth] [$master getHeight] {*}[$inst getLocation] \
      [$inst getOrient]]
  }
  return $states
}
set before [cell_states $block]

# SLVT SHARE AND POWER
# Reported before and after the swaps, power at the slow corner with the timer's default activity
proc eco_figures {title} {
  global block
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    if {![regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> flavour]} continue
    incr cells
    if {$flavour eq "SL"} {
      incr slvt
    }
  }
  sta::redirect_string_begin
  report_power -corner slow
  set text [sta::redirect_string_end]
  if {![regexp -line {^Total\s+\S+\s+\S+\s+\S+\s+(\S+)} $text -> total]} {
    error "eco: no total in the power report"
  }
  puts [format "eco: %s, SLVT %d of %d cells (%.2f%%), total power %.2f mW" $title $slvt $cells \
    [expr {100.0 * $slvt / $cells}] [expr {1e3 * $total}]]
}
eco_figures "before the swaps"

# Each pass moves every RVT or LVT cell on a path below the margin one flavour faster (R to L, L to SL),
# except cells on a path within the hold margin. The margin covers the difference to sign-off's extraction,
# which read setup 2.7 ps (T5) and 7.3 ps (T4) worse than the final stage.
set eco_setup_margin 10.0
# repair_timing's own threshold swap crashed on the routed top, in the global router's callback
# (grt::GlobalRouter::addDirtyNet) that it leaves on the database.
set faster {_ASAP7_75t_R _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_SL}
set db [ord::get_db]
# The timer's paths go stale after swaps: with the banks' views of release 1.1 it reported a worst slack
# without a path behind it (-619.1 ps) and found no failing path in the next pass, and a later query of a
# path failed inside its expansion (signal 11). Each pass reads the constraints again, which rebuilds them.
for {set pass 1} {$pass <= 8} {incr pass} {
  read_sdc constraints/$level.func.sdc
  set candidates [dict create]
  foreach end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_setup_margin] {
    set start [get_full_name [get_property $end startpoint]]
    foreach pin [[$end path] pins] {
      if {[get_full_name $pin] eq $start} {
        break
      }
      set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
      if {$inst ne "NULL"} {
        dict set candidates [$inst getName] $inst
      }
    }
  }
  set changed 0
  dict for {name inst} $candidates {
    set near_hold 0
    foreach pin [get_pins -of_objects [get_cells $name]] {
      set slack [get_property $pin slack_min]
      if {[string is double -strict $slack] && $slack < $route_hold_margin} {
        set near_hold 1
      }
    }
    if {$near_hold} {
      continue
    }
    set master [[$inst getMaster] getName]
    foreach {from to} $faster {
      if {[string match *$from $master]} {
        set target [$db findMaster [string range $master 0 end-[string length $from]]$to]
        if {$target ne "NULL"} {
          $inst swapMaster $target
          incr changed
        }
        break
      }
    }
  }
  puts "eco: pass $pass, [dict size $candidates] cells on failing paths, $changed swapped,\
    setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  if {$changed == 0} {
    break
  }
}
# SLEW
# A detailed route can lay a net longer than global route did (D8: a NAND2x2 in RVT with 9 loads and 35 fF of
# wire, 358 ps against the 320 ps limit, where global route read no pin over). The driver of each net with a
# pin over 90% of the limit moves one flavour faster, which keeps its wires; the margin covers sign-off's
# extraction, which read up to 22 ps more slew than the final stage (T5). A driver near a hold miss stays.
set eco_slew_share 0.9
set handle [open constraints/$level.func.sdc]
set constraints_text [read $handle]
close $handle
if {![regexp -line {^set_max_transition ([0-9.]+) \[current_design\]} $constraints_text -> slew_limit]} {
  error "eco: no design-wide set_max_transition in constraints/$level.func.sdc"
}
# Cells are handled as timer objects, since a name with brackets reads as a pattern
proc near_hold {cell} {
  global route_hold_margin
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $route_hold_margin} { return 1 }
  }
  return 0
}
proc swap_flavour {inst map} {
  set master [[$inst getMaster] getName]
  foreach {from to} $map {
    if {[string match *$from $master]} {
      set target [[ord::get_db] findMaster [string range $master 0 end-[string length $from]]$to]
      if {$target eq "NULL" || $from eq $to} { return 0 }
      $inst swapMaster $target
      return 1
    }
  }
  return 0
}
proc slew_drivers {limit} {
  set_max_transition $limit [current_design]
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set drivers [dict create]
  set over 0
  foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    incr over
    # A block's bus pin matches only unescaped (u_bank_6/maint_frame[9]), a cell's pin only escaped
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {![llength $pin]} { set pin [get_pins -quiet $name] }
    if {![llength $pin]} { set pin [get_ports -quiet [string map {[ \\[ ] \\]} $name]] }
    if {![llength $pin]} { error "eco: no pin or port $name of the slew report" }
    foreach driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"] {
      set cell [get_cells -of_objects $driver]
      dict set drivers [get_full_name $cell] $cell
    }
  }
  return [list $over [dict values $drivers]]
}
for {set pass 1} {$pass <= 3} {incr pass} {
  read_sdc constraints/$level.func.sdc
  lassign [slew_drivers [expr {$eco_slew_share * $slew_limit}]] over drivers
  set changed 0
  foreach cell $drivers {
    if {[near_hold $cell]} continue
    incr changed [swap_flavour [sta::sta_to_db_inst $cell] $faster]
  }
  puts "eco: slew pass $pass, $over pins over [expr {$eco_slew_share * $slew_limit}] ps on [llength $drivers] drivers,\
    $changed swapped"
  if {$changed == 0} break
}
set_max_transition $slew_limit [current_design]

# HOLD
# Cells on a path within eco_hold_margin (2 ps) of a hold miss at the fast corner move one flavour slower, the nearest to the
# endpoint first, and a swap is undone where a pin of the cell then has less setup slack than the ECO's setup
# margin (D8 and T6: -0.3 ps from bank_reset_n[3] through an RVT inverter into u_bank_3/core_rst_n).
# The top's second pass after the repeater ECO takes a wider margin from ECO_HOLD_MARGIN: on D16 sign-off read
# hold 2.3 ps below the flow's extraction (u_ingress.g_input[1].data[22], +2.26 ps here, -0.02 ps in T23).
set eco_hold_margin [expr {[info exists ::env(ECO_HOLD_MARGIN)] ? $::env(ECO_HOLD_MARGIN) : 2.0}]
set slower {_ASAP7_75t_SL _ASAP7_75t_L _ASAP7_75t_L _ASAP7_75t_R}
proc worst_setup {cell} {
  set worst 1e30
  foreach pin [get_pins -of_objects $cell] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} { set worst [expr {min($worst, $slack)}] }
  }
  return $worst
}
for {set pass 1} {$pass <= 4} {incr pass} {
  read_sdc constraints/$level.func.sdc
  set tried 0
  set changed {}
  # Every path is read before any swap, since a swap leaves the timer's paths stale. The path's pins run
  # from the endpoint back through the launching register into its clock tree, which stays as it is, and
  # the start is the launching register's output pin, whose cell is the last one tried.
  set hold_paths {}
  foreach end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $eco_hold_margin] {
    set start [get_full_name [get_property $end startpoint]]
    set cells {}
    foreach pin [[$end path] pins] {
      set cell [get_cells -quiet -of_objects $pin]
      if {[llength $cell]} {
        lappend cells $cell
      }
      if {[get_full_name $pin] eq $start} break
    }
    lappend hold_paths [list [get_full_name [get_property $end endpoint]] $cells]
  }
  foreach entry $hold_paths {
    lassign $entry endpoint cells
    foreach cell $cells {
      set inst [sta::sta_to_db_inst $cell]
      set old_master [$inst getMaster]
      if {[swap_flavour $inst $slower]} {
        incr tried
        if {[worst_setup $cell] >= $eco_setup_margin} {
          lappend changed "[get_full_name $cell] ([$old_master getName] to [[$inst getMaster] getName], for $endpoint)"
          break
        }
        $inst swapMaster $old_master
      }
    }
  }
  puts "eco: hold pass $pass, $tried swaps tried, [llength $changed] kept: [join $changed {; }];\
    hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps, setup WNS [sta::format_time [sta::worst_slack_cmd max] 1] ps"
  if {![llength $changed]} break
}

if {[cell_states $block] ne $before} {
  error "eco: a cell changed its outline or place, or cells were added or removed"
}

eco_figures "after the swaps"
report_stage_timing $out/reports/eco.rpt "routed, extracted, after the ECO"

# SWAP LIST
# Extraction drops the router's patch wires from the database in memory, so the swaps are listed here and
# made on the routed database in a session of its own (flow/eco_apply.tcl).
set handle [open $out/eco_swaps.txt w]
foreach inst [$block getInsts] {
  puts $handle "[$inst getName] [[$inst getMaster] getName]"
}
close $handle
