# Picture of a stage's database, for openroad -gui on an offscreen display
read_db $::env(PICTURE_DB)
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false

# Without an area the image comes out empty on an offscreen display.
save_image -area $area -width 1200 [file normalize $::env(PICTURE_PNG)]
exit
