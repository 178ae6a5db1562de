# PORT BUFFERS
# The placer pulls a port's buffer towards its loads and leaves the long wire to the outside driver. On the
# edges named in port_buffer_edges each port buffer is moved back to its pin, and legalisation then seats
# it in the rows there.
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [llength [$net getITerms]] != 1} continue
  set inst [[lindex [$net getITerms] 0] getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  if {[$pin yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$pin yMin] <= [$die yMin]} {
    set edge south
  } elseif {[$pin xMin] <= [$die xMin]} {
    set edge west
  } else {
    set edge east
  }
  if {$edge ni $port_buffer_edges} continue
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [[$inst getMaster] getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
  $inst setLocation $x $y
  incr moved
}
puts "port buffers: $moved moved to their pins"
