# usage: DESIGN=... AREA="x0 y0 x1 y1" CELLS="patterns" NETS="names" OUT=picture.png QT_QPA_PLATFORM=offscreen
#   openroad -gui -exit -no_splash scripts/area_picture.tcl
read_db $::env(DESIGN)
gui::set_display_controls "Layers/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false

# cells in the first highlight colour, nets with their wires in the second
foreach pattern $::env(CELLS) { select -type Inst -name $pattern -highlight 0 }
foreach name $::env(NETS) { select -type Net -name $name -highlight 1 }
gui::clear_selections
save_image -area $::env(AREA) -resolution 0.015 $::env(OUT)
