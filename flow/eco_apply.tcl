set out $::env(OUT)

read_db $out/route.odb
set db [ord::get_db]
set block [ord::get_db_block]

set handle [open $out/eco_swaps.txt]
set swapped 0
# Names hold brackets and backslashes, so each line is split at its last space and never read as a list
foreach line [split [string trim [read $handle]] \n] {
  set space [string last " " $line]
  set name [string range $line 0 [expr {$space - 1}]]
  set master [string range $line [expr {$space + 1}] end]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco: $name is not in the routed database"
  }
  if {[[$inst getMaster] getName] ne $master} {
    $inst swapMaster [$db findMaster $master]
    incr swapped
  }
}
close $handle
puts "eco: $swapped cells swapped on the routed database"
write_db $out/eco.odb
