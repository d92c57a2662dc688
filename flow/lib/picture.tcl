# Layout picture

set out $::env(OUT)
read_db $out/5_place.odb
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
save_image -width 1600 $out/5_place.png
