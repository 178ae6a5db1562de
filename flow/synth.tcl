yosys -import

# SETTINGS
# LEVEL names the module to synthesise, OUT its build folder and RTL the source files.
# A level below the top is left as a black box.
set level $::env(LEVEL)
set out $::env(OUT)
set flatten -flatten
set slang_args [list --top $level]
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}

# SYNTHESIS AND MAPPING
source flow/synth_steps.tcl

# BLACK BOXES
# A black box keeps its parameters on the instance, which the netlist readers of the later stages reject.
# Every block is instantiated with its defaults, so they are dropped.
if {[info exists ::env(BLACKBOXES)]} {
  foreach module $::env(BLACKBOXES) {
    set cells [tee -q -s result.string dump t:$module]
    foreach {match name} [regexp -all -inline {parameter \\(\S+)} $cells] {
      setparam -unset $name t:$module
    }
  }
}

# REPORTS
tee -o $out/synth_stat.txt stat {*}$lib_args -liberty [lindex $macro_files 0] -liberty [lindex $macro_files 1]
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
