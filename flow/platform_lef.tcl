# LEF
# Only for a stage that starts from a netlist; a database carries its own.
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach flavour {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}
read_lef $platform/lef/fakeram_256x128.lef
read_lef $platform/lef/fakeregfile_128x64.lef
foreach {block folder} $block_views {
  read_lef $folder/$block.lef
}
