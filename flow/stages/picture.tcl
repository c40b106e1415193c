# Layout picture for the documents

source flow/$::env(LEVEL)/setup.tcl
read_db build/$design/$::env(DATABASE)

# Draw the whole die without the supply nets, fine enough that the cells are drawn
set die [[ord::get_db_block] getDieArea]
set width [ord::dbu_to_microns [$die xMax]]
set height [ord::dbu_to_microns [$die yMax]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
save_image -area [list 0 0 $width $height] -resolution 0.17 $::env(PICTURE)
puts "picture: $::env(PICTURE) from $::env(DATABASE)"
