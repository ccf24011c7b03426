# ============================================================================
# picture.tcl  Layout picture of a database
# ============================================================================

# Reads PICTURE_DB, PICTURE_UNITS, PICTURE and PICTURE_WIDTH (pixels).
read_db $::env(PICTURE_DB)

gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true

# Supply straps and the clock tree's wires; other signal wires hidden
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Nets/Clock" visible true

# The M1 and M2 rails of every row would cover the cells
foreach layer {M1 V1 M2} {
    gui::set_display_controls "Layers/$layer" visible false
}
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# Registers of each unit in their own colour, by the name prefixes in
# PICTURE_UNITS, since only registers keep their unit's name in a flat netlist
set group 0
foreach unit $::env(PICTURE_UNITS) {
    select -type Inst -name "${unit}*" -highlight $group
    incr group
}

# Without -area the picture comes out empty in an offscreen session
set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE)

# The script runs inside the GUI's event loop, which -exit would cut short
exit
