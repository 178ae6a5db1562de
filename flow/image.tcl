read_db $::env(OUT)/place.odb
save_image -width 1600 $::env(IMAGE)
