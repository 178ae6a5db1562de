set level $::env(LEVEL)
set out $::env(OUT)
source flow/$level.tcl
source flow/back_end.tcl
source flow/corners.tcl

read_db $out/place.odb
source $platform/setRC.tcl
read_sdc constraints/$level.func.sdc
set_dont_use $dont_use
# Where the level asks, every cell keeps free sites beside it in legalisation, so that pins of abutting cells
# don't crowd M2
if {[info exists detail_padding]} {
  set_placement_padding -global -left $detail_padding -right $detail_padding
}
set block [ord::get_db_block]

# The platform's clock estimate is 51 ohm/um, and the tree runs on M5 at 19
set_wire_rc -clock -layer M5

# OUTPUT PORT BUFFERS
# Scan stitching joins each chain's last flop to its scan output after the ports were buffered. Every output
# port that logic drives directly gets a buffer of its own beside the pin. Tied outputs need none.
set port_buffer_master [[ord::get_db] findMaster $output_port_buffer]
set core [$block getCoreArea]
set port_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} continue
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "OUTPUT"} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [regexp {^TIE} [[[$driver getInst] getMaster] getName]]} continue
  if {[regexp {^BUF} [[[$driver getInst] getMaster] getName]] && [llength [$net getITerms]] == 1} continue
  set box [$bterm getBBox]
  set buffer [odb::dbInst_create $block $port_buffer_master output_[$bterm getName]]
  set port_net [odb::dbNet_create $block output_net_[$bterm getName]]
  $buffer setLocation [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}] \
    [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $net
  $bterm connect $port_net
  [$buffer findITerm Y] connect $port_net
  incr port_buffers
}
puts "cts: $port_buffers output ports buffered"

# BLOCK OUTPUT BUFFERS
# A hardened block is closed at the load of its constraints (6 fF for the bank), but the top's wires from its
# outputs reach 23 fF. On the tree database of c3ebdb6 u_bank_0/ecc_set[6] drove 19.3 fF at 155 ps of slew,
# which raised the view's clock-to-output delay beyond the budget and the capture register's setup time to
# 44.7 ps (-57.5 ps at global route). Every block output whose net spans more than the reach gets a buffer
# beside its pin, and the stub between them is kept from the repairs so that none removes the buffer.
if {[info exists block_output_buffer]} {
  set output_master [[ord::get_db] findMaster $block_output_buffer]
  set dbu [$block getDbUnitsPerMicron]
  set middle [expr {([[$block getDieArea] yMin] + [[$block getDieArea] yMax]) / 2}]
  set block_outputs 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm getIoType] ne "OUTPUT" || $net eq "NULL" || [llength [$net getITerms]] < 2} continue
      set xs {}
      set ys {}
      foreach other [$net getITerms] {
        lassign [$other getAvgXY] found x y
        lappend xs $x
        lappend ys $y
      }
      set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] +
        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
      if {$span <= $block_output_reach * $dbu} continue
      lassign [$iterm getAvgXY] found x y
      set y [expr {$y < $middle ? $y + 2 * $dbu : $y - 2 * $dbu}]
      set name [string map {/ _ . _ "\\" "" "\[" _ "\]" ""} "[$inst getName]_[[$iterm getMTerm] getName]"]
      set buffer [odb::dbInst_create $block $output_master blockout_$name]
      set stub [odb::dbNet_create $block blockout_net_$name]
      $buffer setLocation [expr {round($x)}] [expr {round($y)}]
      $buffer setPlacementStatus PLACED
      $iterm connect $stub
      [$buffer findITerm A] connect $stub
      [$buffer findITerm Y] connect $net
      $stub setDoNotTouch 1
      incr block_outputs
    }
  }
  puts "cts: $block_outputs block outputs buffered beside their pins"
}

# CLOCK PORTS
set clock_ports {}
foreach clock [all_clocks] {
  foreach pin [get_property $clock sources] {
    lappend clock_ports [get_full_name $pin]
  }
}

# MACRO AND BLOCK CLOCK PINS
# The tree builder puts macros on a tree of their own, which clocks them well before the registers around
# them. Their clock pins come off the net for the build and go onto the register tree afterwards. A hardened
# block's clock pin gets a feed of its own, timed against the registers behind it.
set macro_clock_pins {}
set block_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set mterm [$iterm getMTerm]
    if {$net eq "NULL" || ([$mterm getSigType] ne "CLOCK" && ![regexp {clk$} [$mterm getName]])} continue
    if {[lsearch -exact $tree_blocks [$master getName]] >= 0} {
      lappend block_clock_pins [list $iterm [$net getName]]
    } else {
      lappend macro_clock_pins [list $iterm [$net getName]]
    }
    $iterm disconnect
  }
}
puts "cts: [llength $macro_clock_pins] macro and [llength $block_clock_pins] block clock pins taken off the tree"

# CLOCK TREE
repair_clock_inverters
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -sink_clustering_enable \
  -repair_clock_nets
estimate_parasitics -placement

# CLOCK PORT BUFFERS
# Where the port lies far from the tree's root, a buffer at the port drives the wire to it
proc clock_buffer {block master name x y input} {
  set inst [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  return $net
}

set source_nets {}
foreach port $clock_ports {
  dict set source_nets $port [$block findNet $port]
}
if {$clock_port_buffer ne ""} {
  set core [$block getCoreArea]
  foreach port $clock_ports {
    set port_net [$block findNet $port]
    set loads [$port_net getITerms]
    set box [[lindex [$port_net getBTerms] 0] getBBox]
    set x [expr {min(max([$box xCenter], [$core xMin]), [$core xMax])}]
    set y [expr {min(max([$box yCenter], [$core yMin]), [$core yMax])}]
    set net [clock_buffer $block [[ord::get_db] findMaster $clock_port_buffer] clkport_$port $x $y $port_net]
    foreach iterm $loads {
      $iterm connect $net
    }
    dict set source_nets $port $net
  }
}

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

# The clock port that an ungated net comes from
proc clock_source {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]]} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set net [[[[driver_of $net] getInst] findITerm A] getNet]
  }
  return ""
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

# FAR SINKS
# Where registers are sparse, as between the top's blocks, the tree builder's clusters can reach far: in T12 a
# register 85 um from its leaf buffer saw 81.7 ps of clock slew at TT, against the specification's 60 ps. A
# register further than the reach from its leaf buffer goes onto the nearest leaf buffer of the same clock's
# ungated tree, where one lies within the reach.
proc move_far_sinks {block leaves reach} {
  set dbu [$block getDbUnitsPerMicron]
  set points {}
  foreach leaf $leaves {
    set source [clock_source [[$leaf findITerm Y] getNet]]
    dict lappend points $source $leaf {*}[lrange [[$leaf findITerm Y] getAvgXY] 1 2]
  }
  set moved 0
  dict for {source tree} $points {
    foreach {leaf leaf_x leaf_y} $tree {
      set net [[$leaf findITerm Y] getNet]
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
        lassign [$iterm getAvgXY] found x y
        set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$distance <= $reach * $dbu} continue
        set best $leaf
        set best_distance $distance
        foreach {other other_x other_y} $tree {
          set other_distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
          if {$other_distance < $best_distance} {
            set best $other
            set best_distance $other_distance
          }
        }
        if {$best_distance > $reach * $dbu} {
          puts [format "cts: %s %.1f um from %s, no leaf buffer within reach" [[$iterm getInst] getName] \
            [expr {$distance / double($dbu)}] [$leaf getName]]
          continue
        }
        $iterm connect [[$best findITerm Y] getNet]
        incr moved
        puts [format "cts: %s moved from %s (%.1f um) to %s (%.1f um)" [[$iterm getInst] getName] [$leaf getName] \
          [expr {$distance / double($dbu)}] [$best getName] [expr {$best_distance / double($dbu)}]]
      }
    }
  }
  puts "cts: $moved registers further than $reach um from their leaf buffer moved to a nearer one"
}
move_far_sinks $block $leaves $clock_leaf_reach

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

# HARDENED BLOCK FEED
# The blocks' clock pins hang on a tree of their own from the clock's net: a root buffer at their centre, one
# buffer for the blocks on either side of it, and one beside each pin, just inside the spine.
proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# The feed branches off the top's tree behind the tree's first buffer in the core rows, not at the port's
# buffer. At the top the clock port's buffer stands in the south pocket, and in T13 the feed's own wire from
# there across the plain central channel (about 190 um of M5, 4.2 kohm) read 47.5 fF in sign-off's
# extraction against T12's 23.4 fF. That gave 407 ps of slew at the feed's root, and the port registers of
# both levels lay up to 96 ps from their common mean in flat run F10, where the tree had put them 12 ps apart
# on its estimate. Behind that buffer the channel's wire is common to the banks and the top's registers, so
# an error in its estimate moves both alike, and the timer's common path pessimism removal takes the derate
# off it on every path between them. The tree builder's wire repair can leave a buffer in the channel until
# legalisation puts it on the nearest row, so a buffer counts by its nearest row.
proc in_core_rows {block inst} {
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set nearest ""
  set nearest_distance 1e30
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set dx [expr {max([$row_box xMin] - $x, 0, $x - [$row_box xMax])}]
    set dy [expr {max([$row_box yMin] - $y, 0, $y - [$row_box yMax])}]
    if {$dx + $dy < $nearest_distance} {
      set nearest $row
      set nearest_distance [expr {$dx + $dy}]
    }
  }
  return [expr {![string match *_pocket [$nearest getName]]}]
}

proc core_branch_net {block net} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "INPUT"} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} break
    set inst [[lindex $loads 0] getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} break
    set net [[$inst findITerm Y] getNet]
    if {[in_core_rows $block $inst]} {
      puts "cts: the block feed branches from [$net getName], behind [$inst getName] in the core rows"
      return $net
    }
  }
  return ""
}

set block_feed ""
if {[llength $block_clock_pins]} {
  set feed_master [[ord::get_db] findMaster $block_feed_buffer]
  set feed_clock [lindex $block_clock_pins 0 1]
  set port_net [core_branch_net $block [dict get $source_nets $feed_clock]]
  if {$port_net eq ""} {
    error "cts: no chain of single buffers leads from the $feed_clock port into the core rows"
  }
  # The top's branch of that clock is matched from the same net
  dict set source_nets $feed_clock $port_net
  set points {}
  foreach pin $block_clock_pins {
    lappend points [lrange [[lindex $pin 0] getAvgXY] 1 2]
  }
  lassign [centre $points] centre_x centre_y
  set root_net [clock_buffer $block $feed_master blockclk_root $centre_x $centre_y $port_net]
  set inset [expr {2.0 * [$block getDbUnitsPerMicron]}]
  foreach side {west east} {
    set side_points {}
    set side_pins {}
    foreach pin $block_clock_pins point $points {
      if {($side eq "west") == ([lindex $point 0] < $centre_x)} {
        lappend side_points $point
        lappend side_pins [lindex $pin 0]
      }
    }
    if {![llength $side_pins]} continue
    set side_net [clock_buffer $block $feed_master blockclk_$side {*}[centre $side_points] $root_net]
    foreach iterm $side_pins point $side_points {
      lassign $point x y
      set y [expr {$y < $centre_y ? $y + $inset : $y - $inset}]
      set inst_name [string map {/ _ . _ "\\" "" "\[" "" "\]" ""} [[$iterm getInst] getName]]
      set leaf_net [clock_buffer $block $feed_master blockclk_$inst_name $x $y $side_net]
      $iterm connect $leaf_net
    }
  }
  set block_feed [$block findInst blockclk_root]
  puts "cts: [llength $block_clock_pins] block clock pins fed from [$port_net getName]"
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

# CLOCK MATCHING
# The top's registers, the registers inside the blocks and every other clock's registers should see the same
# mean arrival at the slow corner. A block counts by the registers behind its ports (its pin's arrival plus
# their mean latency, from its views), and is set against the top's registers at its pins, so the two sides
# of every crossing line up. Each branch behind the latest gets as many delay buffers at its root as fit in
# the difference, so none overtakes it, and then one buffer of the size that comes closest.
proc corner_arrival {pin corner} {
  set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  dict for {clock corners} $times {
    return [sta::time_sta_ui [dict get $corners $corner]]
  }
  return 0.0
}

proc mean_pin_arrival {names corner} {
  set total 0.0
  foreach name $names {
    set total [expr {$total + [corner_arrival [get_pins $name] $corner]}]
  }
  return [expr {$total / [llength $names]}]
}

proc block_pin_names {} {
  global block_clock_pins
  return [lmap pin $block_clock_pins {
    set iterm [lindex $pin 0]
    string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName]
  }]
}

# The top's registers at the blocks' pins, and the blocks' own port registers, at one corner
proc port_register_arrivals {corner} {
  global crossing_registers block_latency
  mean_clock_arrival core_clk $corner
  set top [lmap name $crossing_registers {corner_arrival [get_pins $name] $corner}]
  set blocks [lmap name [block_pin_names] {expr {[corner_arrival [get_pins $name] $corner] + [dict get $block_latency $corner]}}]
  return [list $top $blocks]
}

proc branch_arrivals {corner} {
  global block_clock_pins block_latency other_clocks crossing_registers
  set arrivals [dict create core_clk [mean_clock_arrival core_clk $corner]]
  foreach clock $other_clocks {
    dict set arrivals $clock [mean_clock_arrival $clock $corner]
  }
  if {[llength $block_clock_pins]} {
    set offset [expr {[mean_pin_arrival $crossing_registers $corner] - [dict get $arrivals core_clk]}]
    dict set arrivals blocks [expr {[mean_pin_arrival [block_pin_names] $corner] + [dict get $block_latency $corner] - $offset}]
  }
  return $arrivals
}

# The root inputs of each branch, on the net that feeds it
set other_clocks {}
foreach clock [all_clocks] {
  if {[get_name $clock] ne "core_clk"} {
    lappend other_clocks [get_name $clock]
  }
}
set branch_roots {}
foreach clock [concat core_clk $other_clocks] {
  set net [dict get $source_nets $clock]
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm getIoType] eq "INPUT" && ($block_feed eq "" || [$iterm getInst] ne $block_feed)} {
      lappend roots $iterm
    }
  }
  dict set branch_roots $clock $roots
}
if {$block_feed ne ""} {
  dict set branch_roots blocks [list [$block_feed findITerm A]]
  set block_latency {}
  foreach {name folder} $block_views {
    foreach corner {slow fast} {
      dict set block_latency $corner [string trim [exec cat $folder/$name.$corner.port_latency]]
    }
  }
  source flow/port_cone.tcl
  set crossing_registers {}
  foreach pin $block_clock_pins {
    foreach iterm [[[lindex $pin 0] getInst] getITerms] {
      if {[regexp {^(core_clk|core_rst_n|scan_en|scan_in|scan_out)} [[$iterm getMTerm] getName]] ||
          [$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal]} {
        lappend crossing_registers {*}[register_before [$iterm getNet] 0]
      } elseif {[$iterm isOutputSignal]} {
        lappend crossing_registers {*}[registers_after [$iterm getNet] 0]
      }
    }
  }
  set crossing_registers [lsort -unique [lmap inst $crossing_registers {string cat [$inst getName] /CLK}]]
  puts "cts: [llength $crossing_registers] top registers at the block pins"
}

# A branch's delay buffers stand beside the driver of its net, so the wires to its roots stay as they were
proc add_delay {block master branch count} {
  global branch_roots
  set roots [dict get $branch_roots $branch]
  set feed [[lindex $roots 0] getNet]
  lassign [[driver_of $feed] getAvgXY] found x y
  set inst [odb::dbInst_create $block $master clkdelay_${branch}_$count]
  set net [odb::dbNet_create $block clknet_[$inst getName]]
  $net setSigType CLOCK
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $feed
  [$inst findITerm Y] connect $net
  foreach iterm $roots {
    $iterm connect $net
  }
  dict set branch_roots $branch [list [$inst findITerm A]]
  return $inst
}

proc remove_delay {block inst branch} {
  global branch_roots
  set feed [[$inst findITerm A] getNet]
  set net [[$inst findITerm Y] getNet]
  set roots {}
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] ne $inst} {
      lappend roots $iterm
    }
  }
  foreach iterm $roots {
    $iterm connect $feed
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  dict set branch_roots $branch $roots
}

proc measure_arrivals {} {
  global level
  read_sdc constraints/$level.func.sdc
  estimate_parasitics -placement
  return [branch_arrivals slow]
}

proc measure_corners {} {
  global level
  read_sdc constraints/$level.func.sdc
  estimate_parasitics -placement
  return [dict create slow [branch_arrivals slow] fast [branch_arrivals fast]]
}

proc corner_difference {arrivals branch reference} {
  set worst 0.0
  foreach corner {slow fast} {
    set worst [expr {max($worst, abs([dict get $arrivals $corner $reference] - [dict get $arrivals $corner $branch]))}]
  }
  return $worst
}

proc report_port_registers {title} {
  foreach corner {slow fast} {
    lassign [port_register_arrivals $corner] top blocks
    set top_mean [expr {[tcl::mathop::+ {*}$top] / [llength $top]}]
    set block_mean [expr {[tcl::mathop::+ {*}$blocks] / [llength $blocks]}]
    puts [format "cts: %s at %s, top registers at the block pins %.1f ps (%.1f to %.1f), blocks' port registers\
      %.1f ps, difference %.1f ps" $title $corner $top_mean [tcl::mathfunc::min {*}$top] [tcl::mathfunc::max {*}$top] \
      $block_mean [expr {$block_mean - $top_mean}]]
  }
}

# The timer takes in new clock buffers only when the clocks are defined again, so each measurement reads the
# constraints anew.
if {[dict size $branch_roots] > 1} {
  if {$block_feed ne ""} {
    measure_arrivals
    report_port_registers "before matching"
  }
  set delay_master [[ord::get_db] findMaster $clock_delay_buffer]
  set added 0
  for {set round 0} {$round < 8} {incr round} {
    set arrivals [measure_arrivals]
    set latest [tcl::mathfunc::max {*}[dict values $arrivals]]
    set round_added 0
    dict for {branch arrival} $arrivals {
      set count [expr {int(($latest - $arrival) / $clock_match_step)}]
      puts [format "cts: round %d, %s at %.1f ps, %d delay buffers" $round $branch $arrival $count]
      for {set index 0} {$index < $count} {incr index} {
        add_delay $block $delay_master $branch $added
        incr added
        incr round_added
      }
    }
    if {!$round_added} break
  }

  # FINE MATCHING
  # What is left is less than one delay buffer, and the corners differ: the banks' feed gains less at the
  # fast corner than the top's tree. The top's tree is matched to the blocks and every other clock to the
  # top's. The branch of a pair that is earlier over both corners together gets one more buffer at its root,
  # tried in each of the fine sizes and kept in the one that leaves the smallest difference at the worse
  # corner, if any beats none.
  set pairs {}
  if {[dict exists $branch_roots blocks]} {
    lappend pairs {core_clk blocks}
  }
  foreach clock $other_clocks {
    lappend pairs [list $clock core_clk]
  }
  foreach pair $pairs {
    lassign $pair branch reference
    set arrivals [measure_corners]
    set lead 0.0
    foreach corner {slow fast} {
      set lead [expr {$lead + [dict get $arrivals $corner $reference] - [dict get $arrivals $corner $branch]}]
    }
    # A step on the top's tree after its pair with the blocks would undo that match
    if {$lead < 0 && $reference eq "core_clk" && [dict exists $branch_roots blocks]} {
      puts [format "cts: %s later than core_clk over both corners by %.1f ps, no fine step" $branch [expr {-$lead}]]
      continue
    }
    if {$lead < 0} {
      lassign $pair reference branch
    }
    set error [corner_difference $arrivals $branch $reference]
    if {$error < $clock_match_fine} continue
    set inst [add_delay $block [[ord::get_db] findMaster [lindex $clock_fine_buffers 0]] $branch fine]
    set best_master ""
    set best_error $error
    foreach name $clock_fine_buffers {
      $inst swapMaster [[ord::get_db] findMaster $name]
      set left [corner_difference [measure_corners] $branch $reference]
      puts [format "cts: fine step on %s, %s leaves %.1f ps" $branch $name $left]
      if {$left < $best_error} {
        set best_master $name
        set best_error $left
      }
    }
    if {$best_master eq ""} {
      remove_delay $block $inst $branch
    } else {
      $inst swapMaster [[ord::get_db] findMaster $best_master]
    }
    puts [format "cts: %s %.1f ps from %s at the worse corner, fine step %s leaves %.1f ps" $branch $error \
      $reference [expr {$best_master eq "" ? "none" : $best_master}] $best_error]
  }

  read_sdc constraints/$level.func.sdc
  estimate_parasitics -placement
  foreach corner {slow fast} {
    dict for {branch arrival} [branch_arrivals $corner] {
      puts [format "cts: %s mean arrival %.1f ps at %s" $branch $arrival $corner]
    }
  }
  detailed_placement
  estimate_parasitics -placement
  if {$block_feed ne ""} {
    report_port_registers "after matching"
  }
}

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

# OUTPUT PORT HOLD
# repair_timing leaves hold misses at output ports (RSZ-0064 on the bank's ecc_* outputs, whose budget lets
# the top capture them late at the slow corner). A delay buffer goes in front of each such port's buffer,
# one a pass, about 9 ps each at the fast corner.
set port_delay_master [lindex $port_hold_buffer 0]
for {set pass 1} {$pass <= 10} {incr pass} {
  set short {}
  foreach end [find_timing_paths -path_delay min -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $route_hold_margin] {
    set port [get_ports -quiet [get_full_name [get_property $end endpoint]]]
    if {[llength $port] && [sta::port_direction $port] eq "output"} {
      lappend short $port
    }
  }
  if {![llength $short]} break
  foreach port $short {
    set net [[$block findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {![regexp {^BUF} [[$driver getMaster] getName]]} {
      error "cts: output [get_full_name $port] is not driven by a port buffer"
    }
    insert_buffer -buffer_cell $port_delay_master -load_pins [get_pins [$driver getName]/A]
  }
  estimate_parasitics -placement
  puts "cts: output port hold pass $pass, [llength $short] ports within [format %.0f $route_hold_margin] ps,\
    hold WNS [sta::format_time [sta::worst_slack_cmd min] 1] ps"
}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
global_connect

report_stage_timing $out/reports/cts.rpt "cts after repair"
write_db $out/cts.odb
