# LIBERTY
# The ASAP7 cells in three threshold flavours at one corner (CORNER = SS, TT or FF), the macros, and the
# views of hardened blocks that the level's settings name in block_views.
set platform $::env(FLOW_HOME)/platforms/asap7
set corner_tag [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set corner_name [dict get {SS slow TT typical FF fast} $corner_tag]
define_corners $corner_name
source $platform/liberty_suppressions.tcl

foreach flavour {LVT RVT SLVT} {
  read_liberty $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner_tag}_nldm_220122.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner_tag}_nldm_211120.lib.gz
  read_liberty $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner_tag}_nldm_220123.lib
}

# The SRAM and register file have one typical view, used at every corner
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeregfile_128x64.lib

foreach {block folder} $block_views {
  read_liberty $folder/$block.$corner_name.lib
}
set_thread_count 8
