# SCAN CHAINS
# Flops are stitched by placement, each chain inside one clock domain. A domain's flops are cut into as many
# strips by x as it has chains. Each chain runs down the west half of its strip and back up the east half,
# so both of its ends lie near the pin edge. A synchroniser's first stage always heads its chain, fed by the
# scan input pin, so no chain ends on it. SDFH has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The clock port behind a clock pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $net eq ""} {
      return ""
    }
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || $iterm eq ""} {
      set iterm [$inst findITerm A]
    }
    if {$iterm eq "NULL" || $iterm eq ""} {
      return ""
    }
  }
  return ""
}

# A flop whose D comes from a reset pin through buffers only is a synchroniser's first stage
proc synchroniser_head {inst} {
  set net [[$inst findITerm D] getNet]
  for {set depth 0} {$depth < 16} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [string match *_rst_n [$bterm getName]]
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops of each domain with their centres
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set domain [clock_root [$inst findITerm CLK]]
  if {![dict exists $scan_chains $domain]} {
    error "scan: [$inst getName] is clocked from '$domain', which has no chains"
  }
  lassign [centre $inst] x y
  dict lappend flops $domain [list $inst $x $y [synchroniser_head $inst]]
}

proc connect_chain {block chain_index members} {
  set scan_in [$block findBTerm "scan_in\[$chain_index\]"]
  set scan_out [$block findBTerm "scan_out\[$chain_index\]"]
  set previous [$scan_in getNet]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL" || $previous eq ""} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      $output connect $previous
    }
  }

  # The RTL ties the scan output low. That tie, and any buffer left driving nothing, goes.
  set old [$scan_out getNet]
  $scan_out disconnect
  $scan_out connect $previous
  while {$old ne "" && [llength [$old getBTerms]] == 0 && [llength [$old getITerms]] == 1} {
    set driver [lindex [$old getITerms] 0]
    set inst [$driver getInst]
    set input [$inst findITerm A]
    set next ""
    if {$input ne "NULL" && $input ne ""} {
      set next [$input getNet]
    }
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $old
    set old $next
  }
}

dict for {domain members} $flops {
  set chain_ports [dict get $scan_chains $domain]
  set count [llength $chain_ports]
  set members [lsort -integer -index 1 $members]
  set total [llength $members]
  for {set chain 0} {$chain < $count} {incr chain} {
    set strip [lrange $members [expr {$chain * $total / $count}] [expr {($chain + 1) * $total / $count - 1}]]
    set half [expr {[llength $strip] / 2}]
    set down [lsort -integer -decreasing -index 2 [lrange $strip 0 [expr {$half - 1}]]]
    set up [lsort -integer -index 2 [lrange $strip $half end]]
    set heads {}
    set body {}
    foreach flop [concat $down $up] {
      if {[lindex $flop 3]} {
        lappend heads [lindex $flop 0]
      } else {
        lappend body [lindex $flop 0]
      }
    }
    if {[llength $heads] > 1} {
      error "scan: chain [lindex $chain_ports $chain] would hold [llength $heads] synchroniser first stages"
    }
    connect_chain $block [lindex $chain_ports $chain] [concat $heads $body]
    puts "scan: chain [lindex $chain_ports $chain] ($domain) has [expr {[llength $heads] + [llength $body]}] flops"
  }
}
