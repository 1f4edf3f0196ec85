set block_name $::env(BLOCK)
set stage $::env(STAGE)
read_db build/$block_name/$stage.odb

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]

gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# The area is given, because the offscreen window has no size to fit. About 2,400 pixels
# along the long side draw single standard cells.
set resolution [expr {max([lindex $area 2], [lindex $area 3]) / 2400.0}]
save_image -area $area -resolution $resolution build/$block_name/reports/$stage.png
