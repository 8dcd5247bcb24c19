# Pictures of the ECO's database with the cells that it added highlighted, for openroad -gui
read_db $::env(PICTURE_DB)
set block [ord::get_db_block]
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Nets/Signal" visible false
gui::set_display_controls "Nets/Clock" visible false

set file [open $::env(PICTURE_CELLS)]
set names [split [string trim [read $file]] \n]
close $file
set x0 1e12
set y0 1e12
set x1 -1e12
set y1 -1e12
foreach name $names {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "picture: no cell $name"
  }
  gui::highlight_inst $name 0
  set box [$inst getBBox]
  set x0 [expr {min($x0, [$box xMin])}]
  set y0 [expr {min($y0, [$box yMin])}]
  set x1 [expr {max($x1, [$box xMax])}]
  set y1 [expr {max($y1, [$box yMax])}]
}

# Without an area the image comes out empty on an offscreen display.
set die [$block getDieArea]
save_image -area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]] -width 1200 \
  [file normalize $::env(PICTURE_PNG)]
set margin [expr {40 * [$block getDbUnitsPerMicron]}]
save_image -area [list [ord::dbu_to_microns [expr {$x0 - $margin}]] [ord::dbu_to_microns [expr {$y0 - $margin}]] \
  [ord::dbu_to_microns [expr {$x1 + $margin}]] [ord::dbu_to_microns [expr {$y1 + $margin}]]] -width 1200 \
  [file normalize $::env(PICTURE_ZOOM_PNG)]
exit
