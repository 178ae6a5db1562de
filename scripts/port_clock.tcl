# CLOCK ARRIVAL AT PORT REGISTERS
# Prints the clock arrival at every register on a port path of the bank (LEVEL = atg_bank) or on a path
# to or from a bank pin at the top (LEVEL = atg_top), and the arrival at each bank's clock pin.
set level $::env(LEVEL)
set block_views [expr {$level eq "atg_top" ? [list atg_bank $::env(BANK_VIEWS)] : {}}]
source flow/platform.tcl
read_db $::env(DATABASE)
# The bank is read as its timing views are written: without the driving cells of its inputs, since at the top
# the clock pin is driven by the top's tree. With the constraints' BUFx2 on the clock port, the bank's mean
# register arrival reads 250.9 ps against 196.1 ps in its views (R9's layout), and the two levels added
# together counted that cell's delay on every bank register.
if {$level eq "atg_bank"} {
  set handle [open constraints/$level.func.sdc]
  set lines [split [read $handle] \n]
  close $handle
  set handle [file tempfile sdc_file port_clock.sdc]
  puts $handle [join [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell}] \n]
  close $handle
  read_sdc $sdc_file
  file delete $sdc_file
} else {
  read_sdc constraints/$level.func.sdc
}
set_propagated_clock [all_clocks]
# The routed layout is read with its extraction. A tree without wires gives every bank the same arrival at
# its clock pin, so a database without one gets the platform's wire estimate.
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} else {
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

source flow/port_cone.tcl

# The first report builds the timing graph that the pin queries read
report_worst_slack -max
proc arrival {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    error "no pin $name"
  }
  return [get_property $pin arrival_max_rise]
}

set block [ord::get_db_block]
set registers {}
set skip {^(core_clk|cfg_clk|core_rst_n|scan_en|scan_in|scan_out)}
if {$level eq "atg_bank"} {
  foreach bterm [$block getBTerms] {
    if {[regexp $skip [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getIoType] eq "INPUT"} {
      lappend registers {*}[registers_after [$bterm getNet] 0]
    } else {
      lappend registers {*}[register_before [$bterm getNet] 0]
    }
  }
} else {
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "atg_bank"} continue
    foreach iterm [$inst getITerms] {
      if {[regexp $skip [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} continue
      if {[$iterm isInputSignal]} {
        lappend registers {*}[register_before [$iterm getNet] 0]
      } elseif {[$iterm isOutputSignal]} {
        lappend registers {*}[registers_after [$iterm getNet] 0]
      }
    }
    puts "BANKPIN [$inst getName] [arrival [$inst getName]/core_clk]"
  }
}
foreach name [lsort -unique [lmap inst $registers {$inst getName}]] {
  puts "PORTREG $name [arrival $name/CLK]"
}
