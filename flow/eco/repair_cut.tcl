# ============================================================================
# repair_cut.tcl  Setup and slew of the new cones before the first route
# ============================================================================

# Sourced by tile_route.tcl after recover.tcl, while global routing is in
# incremental mode. The cut copies the new cones as synthesis left them,
# with no gate sized for its wire: on estimated wires the new paths into
# loop.code and loop.pending missed setup by up to 92 ps, and tile ECO run 1
# routed them first, which left the routed repair rounds 126 ps to recover
# in three rounds of rerouting. Here the cut is repaired on wires estimated
# from placement, with the clock on M5 as the tile's tree was built, to
# ECO_CUT_SETUP_MARGIN ps. In a trial on tile ECO run 2's cut, a margin of
# 10 ps took 43 buffers and 18 resized cells. Only new and resized cells
# move in legalization.

set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
estimate_parasitics -placement

set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [[$inst getMaster] getName]
}
report_worst_slack -max -digits 1
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN)
repair_timing -setup -setup_margin $::env(ECO_CUT_SETUP_MARGIN) -repair_tns 100
report_worst_slack -max -digits 1

set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name]} {
        incr added
        continue
    }
    if {[dict get $before $name] ne [[$inst getMaster] getName]} {
        incr resized
        continue
    }
    if {[dict exists $new_names $name] || [$inst getPlacementStatus] ne "PLACED"} {
        continue
    }
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose
puts "ECO cut repair: $added cells added, $resized resized"
