# A picture of the top's layout at one stage (STAGE, default place), 720 pixels wide
read_db $::env(OUT)/[expr {[info exists ::env(STAGE)] ? $::env(STAGE) : "place"}].odb
save_image -width 720 $::env(IMAGE)
