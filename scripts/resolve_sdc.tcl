# The constraints of one level and mode as integration reads them: the project's SDC sources the sign-off
# command's clock-arrival helper for its port budgets, which integration does not have. This session reads
# the routed layout with its extraction at the slow corner, applies the SDC as it stands (driving cells
# included) and writes it back with every budget resolved to a number.
# Environment: LEVEL, OUT (the level's build folder), MODE (func or shift), SDC_OUT.
set level $::env(LEVEL)
set out $::env(OUT)
set mode $::env(MODE)
source flow/$level.tcl
source flow/back_end.tcl
source flow/platform.tcl
set_thread_count 1

read_db $out/final.odb
read_spef $out/final.spef
set ::clock_tree_built 1
read_sdc constraints/$level.$mode.sdc
if {![llength [all_clocks]]} { error "no clock in constraints/$level.$mode.sdc" }
write_sdc -no_timestamp $::env(SDC_OUT)

# The written file must stand alone: no source line, and a port budget on every input and output but the clocks
set handle [open $::env(SDC_OUT)]
set text [read $handle]
close $handle
if {[regexp -line {^\s*source\s} $text]} { error "$::env(SDC_OUT) still sources a file" }
set inputs [llength [lsearch -all -regexp [split $text \n] {^set_input_delay}]]
set outputs [llength [lsearch -all -regexp [split $text \n] {^set_output_delay}]]
if {$inputs == 0 || $outputs == 0} { error "$::env(SDC_OUT): $inputs input and $outputs output delays" }
puts [format "RESOLVED %s %s: %d input and %d output delay lines, %d clocks" $level $mode $inputs $outputs \
  [llength [all_clocks]]]
