# LIBERTY AT BOTH CORNERS
# Timing repair after placement sees the slow corner (SS) for setup and the fast corner (FF) for hold in one
# session. The SRAM and register file have a typical view only, which serves both corners under the
# constraints' wider derate. Hardened blocks bring one view per corner.
set platform $::env(FLOW_HOME)/platforms/asap7
define_corners slow fast
source $platform/liberty_suppressions.tcl

foreach {corner_name corner_tag} {slow SS fast FF} {
  foreach flavour {LVT RVT SLVT} {
    read_liberty -corner $corner_name $platform/lib/NLDM/asap7sc7p5t_AO_${flavour}_${corner_tag}_nldm_211120.lib.gz
    read_liberty -corner $corner_name $platform/lib/NLDM/asap7sc7p5t_INVBUF_${flavour}_${corner_tag}_nldm_220122.lib.gz
    read_liberty -corner $corner_name $platform/lib/NLDM/asap7sc7p5t_OA_${flavour}_${corner_tag}_nldm_211120.lib.gz
    read_liberty -corner $corner_name $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${flavour}_${corner_tag}_nldm_211120.lib.gz
    read_liberty -corner $corner_name $platform/lib/NLDM/asap7sc7p5t_SEQ_${flavour}_${corner_tag}_nldm_220123.lib
  }
  read_liberty -corner $corner_name $platform/lib/NLDM/fakeram_256x128.lib
  read_liberty -corner $corner_name $platform/lib/NLDM/fakeregfile_128x64.lib
  foreach {block folder} $block_views {
    read_liberty -corner $corner_name $folder/$block.$corner_name.lib
  }
}
set_thread_count 4
