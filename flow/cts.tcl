set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level.tcl
source flow/back_end.tcl
source flow/corners.tcl

read_db $out/place.odb
source $platform/setRC.tcl
read_sdc constraints/$level.func.sdc
set_dont_use $dont_use
set block [ord::get_db_block]

# The platform's clock estimate is 51 ohm/um, and the tree runs on M5 at 19
set_wire_rc -clock -layer M5

# MACRO CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well before the registers around
# them. Their clock pins come off the net for the build and go onto the register tree afterwards.
set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [lsearch -exact $tree_blocks [$master getName]] >= 0} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || ([$mterm getSigType] ne "CLOCK" && ![regexp {clk$} [$mterm getName]])} continue
    lappend macro_clock_pins [list $iterm [$net getName]]
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro clock pins taken off the tree"

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets
estimate_parasitics -placement

# Each macro clock pin gets a buffer of its own beside the leaf buffer nearest to it, fed from the same net, so
# the macro is clocked with the registers around it. A pin takes 25 fF, so no register leaf carries it.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# A net reached from the clock port through buffers and inverters only
proc ungated {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return 1
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^(BUF|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# Ungated leaf buffers, those that drive register clock pins
proc leaf_buffers {block} {
  set found {}
  foreach net [$block getNets] {
    if {[llength [$net getBTerms]]} continue
    set registers 0
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [regexp {^(SDF|DFF)} [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    set driver [driver_of $net]
    if {$registers && $driver ne "" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [ungated $net]} {
      lappend found [$driver getInst]
    }
  }
  return $found
}

set leaves [leaf_buffers $block]
set macro_clock_master [[ord::get_db] findMaster $macro_clock_buffer]
foreach pin $macro_clock_pins {
  lassign $pin iterm old_name
  lassign [$iterm getAvgXY] found x y
  set best ""
  set best_distance 1e30
  foreach leaf $leaves {
    lassign [[$leaf findITerm Y] getAvgXY] found leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  set buffer [odb::dbInst_create $block $macro_clock_master clkbuf_macro_[llength [$block getInsts]]]
  set clock_net [odb::dbNet_create $block clknet_macro_[$buffer getName]]
  $clock_net setSigType CLOCK
  $buffer setLocation {*}[$best getLocation]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net
  puts [format "cts: %s/%s clocked by %s from %s, beside %s, %.1f um from the pin" [[$iterm getInst] getName] \
    [[$iterm getMTerm] getName] [$buffer getName] [$feed getName] [$best getName] \
    [expr {$best_distance / double([$block getDbUnitsPerMicron])}]]
}

# LEGALISATION
detailed_placement
estimate_parasitics -placement

# BUDGETS AFTER THE TREE
# The port budgets count from the registers' mean clock arrival once the tree exists, so the constraints are
# read again.
set ::clock_tree_built 1
read_sdc constraints/$level.func.sdc
estimate_parasitics -placement
report_stage_timing $out/reports/cts_tree.rpt "cts before repair"

# TIMING REPAIR
# The functional constraints hold the scan enable by case analysis, which hides its slew from repair. It is
# buffered like any other net, and shift mode needs that tree anyway.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $route_setup_margin -sequence "unbuffer,sizeup,swap,buffer,vt_swap" \
  -max_passes 200
repair_timing -hold -hold_margin $route_hold_margin -setup_margin 0 -max_buffer_percent 40
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

report_stage_timing $out/reports/cts.rpt "cts after repair"
write_db $out/cts.odb
