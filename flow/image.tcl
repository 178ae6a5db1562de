read_db $::env(OUT)/place.odb

# Cells and macros with the upper supply mesh, so the banks, the spine and the grid read at a glance
gui::set_display_controls "Layers/*" visible false
foreach layer {M1 M5 M6 M7 M8 M9} {
  gui::set_display_controls "Layers/$layer" visible true
}
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Instances/StdCells" visible true
gui::set_display_controls "Instances/Macro" visible true
save_image -width 1600 $::env(IMAGE)
