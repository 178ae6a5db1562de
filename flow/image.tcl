read_db $::env(OUT)/place.odb
save_image -width 720 $::env(IMAGE)
