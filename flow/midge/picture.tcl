# ============================================================================
# picture.tcl  Layout picture of the top level
# ============================================================================

# Reads PICTURE_DB and writes PICTURE. Standard cells show only at about
# 0.1 um a pixel, so the whole die is drawn at that scale and the make
# target scales the picture down. The grid shows up to M7; the M8 and M9
# straps would cover the whole die. Of the signal wires only the clock
# tree's are drawn.
read_db $::env(PICTURE_DB)

gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Clock" visible true
foreach layer {M1 V1 M2 V7 M8 V8 M9 V9} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible false

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -resolution 0.1 -area $area $::env(PICTURE)
