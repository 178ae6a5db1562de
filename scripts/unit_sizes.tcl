yosys -import

# SETTINGS
# Synthesises the top with the flow's steps (flow/synth_steps.tcl) and the hierarchy kept, and writes one
# row per unit of the top (cells, flops and clock gates, its submodules included) to $OUT/unit_sizes.txt.
# The banks are black boxes.
set out $::env(OUT)
file mkdir $out

# SYNTHESIS AND MAPPING
# As in the flow, less -flatten, so every unit is optimised on its own and its ports are kept. read_slang
# inlines every module unless it is told to keep the hierarchy.
set level atg_top
set flatten {}
set slang_args [list --keep-hierarchy --top $level --blackboxed-module atg_bank]
source flow/synth_steps.tcl

# UNIT STATISTICS
tee -o $out/unit_stat.txt stat -top atg_top

# ROWS
# Each unit is flattened on a copy of the design and counted. The top's own row holds what is left in
# atg_top once its units are taken out (bank reset registers, scan ties).
proc count {selection} {
  set text [tee -q -s result.string select -count $selection]
  if {![regexp {(\d+) objects} $text -> number]} {
    error "no count for $selection: $text"
  }
  return $number
}

design -save mapped
set units [regexp -all -inline {cell \\(atg_\S+) \\(\S+)} [tee -q -s result.string dump atg_top/t:atg_*]]
set rows {}
foreach {match type instance} $units {
  if {[string match atg_bank* $type]} {
    continue
  }
  design -load mapped
  hierarchy -top $type
  flatten
  lappend rows [list $instance [lindex [split $type $] 0] [count t:*_ASAP7_*] [count t:DFF*] [count t:ICG*]]
}

design -load mapped
flatten
set total [list total atg_top [count t:*_ASAP7_*] [count t:DFF*] [count t:ICG*]]
set own [list "" atg_top {*}[lrange $total 2 end]]
foreach row $rows {
  foreach column {2 3 4} {
    lset own $column [expr {[lindex $own $column] - [lindex $row $column]}]
  }
}
set rows [lsort -integer -decreasing -index 2 [concat $rows [list $own]]]

set report [open $out/unit_sizes.txt w]
puts $report [format "%-22s %-24s %8s %8s %8s" Instance Module Cells Flops Gates]
foreach row [concat $rows [list $total]] {
  puts $report [format "%-22s %-24s %8d %8d %8d" {*}$row]
}
close $report
