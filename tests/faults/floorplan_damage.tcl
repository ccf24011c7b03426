# ============================================================================
# floorplan_damage.tcl  Deliberately damaged copy of a placed design
# ============================================================================

# Deliberate test damage, so that the floorplan check is seen to fail. On the
# top it widens one channel past 10 um and mirrors one tile. On the tile it
# stretches the die to a 1:1.5 outline, or with DAMAGE=utilization keeps the
# outline and removes the tap cells, which takes the tile 1.5 points under
# its utilization. Reads CHECK_DB, writes DAMAGED_DB.

read_db $::env(CHECK_DB)
set block [ord::get_db_block]

set tiles 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "midge_lane"} continue
    incr tiles
    if {[string match *3* [$inst getName]]} {
        set location [$inst getLocation]
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[lindex $location 0] + [ord::microns_to_dbu 12.0]}] [lindex $location 1]
    }
    if {[string match *0* [$inst getName]]} {
        $inst setPlacementStatus PLACED
        $inst setOrient MY
    }
}

if {$tiles == 0 && [info exists ::env(DAMAGE)] && $::env(DAMAGE) eq "utilization"} {
    foreach inst [$block getInsts] {
        if {[string match TAPCELL* [[$inst getMaster] getName]]} {
            odb::dbInst_destroy $inst
        }
    }
} elseif {$tiles == 0} {
    set die [$block getDieArea]
    $block setDieArea [odb::new_Rect [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy] * 2 / 3}] [$die yMax]]
}

write_db $::env(DAMAGED_DB)
