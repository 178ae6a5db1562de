# SCAN SWAP
# Every DFFHQNx1..x3 becomes the SDFH of the same drive and flavour, under the same name. SDFH has the same
# QN = !D as the plain flop, so the function is unchanged while scan_en is low. The masters differ in pins,
# so each flop is created again rather than swapped in place. SI stays open until the chains are stitched.
set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavour]} continue
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_enable
  incr swapped
}

set remaining 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFF|DHL|DLL|SDFL)} $master_name]} {
    incr remaining
    puts "scan: [$inst getName] ($master_name) has no scan twin"
  }
}
puts "scan: $swapped flops swapped to SDFH, $remaining left without scan"
if {$remaining} {
  error "scan: every flop must have a scan twin"
}
