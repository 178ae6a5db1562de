# PORT REGISTERS BY NETS
# Registers are found through buffers and inverters, which repair may have put on the way
proc is_buffer {inst} {
  return [regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]
}

proc registers_after {net depth} {
  set found {}
  if {$net eq "NULL" || $depth > 16} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [lindex [lmap term [$inst getITerms] {expr {[$term isOutputSignal] ? $term : [continue]}}] 0]
      lappend found {*}[registers_after [$output getNet] [expr {$depth + 1}]]
    } elseif {[string match SDF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
      lappend found $inst
    }
  }
  return $found
}

proc register_before {net depth} {
  if {$net eq "NULL" || $depth > 16} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      return [register_before [[$inst findITerm A] getNet] [expr {$depth + 1}]]
    } elseif {[string match SDF* [[$inst getMaster] getName]]} {
      return [list $inst]
    }
  }
  return {}
}
