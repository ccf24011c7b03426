# ============================================================================
# pdn.tcl  Power grid of midge from the bump map
# ============================================================================

# ----------------------------------------------------------------------------
# Supply nets
# ----------------------------------------------------------------------------
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ----------------------------------------------------------------------------
# Top grid
# ----------------------------------------------------------------------------
# Offsets count from the core origin at 2.16 um to the centre of the first
# VDD stripe.
define_pdn_grid -name top -voltage_domains CORE -starts_with POWER

# Followpin rails
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# Strip and column straps as in the tile. The M6 pairs at y = 3.5 + 5.4k put
# one pair in each strip and none in the bands between the strips' rows and
# the tiles, where the tile pins are reached. The straps stop at the tiles'
# halo and at the ends of the rows.
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 5.4 -offset 2.7
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 1.34

# Die-wide straps. M7 keeps the pitch of the tile's M6 pins.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 2.156 -pitch 5.4 -offset 1.35 -extend_to_boundary
add_pdn_stripe -grid top -layer M8 -width 1.8   -spacing 1.2   -pitch 6.0 -offset 1.84 -extend_to_boundary
add_pdn_stripe -grid top -layer M9 -width 1.5   -spacing 1.0   -pitch 5.0 -offset 4.09 -extend_to_boundary

# The V6 and V8 arrays are given the cut pitch that the deck's cut spacing
# needs (45 and 57 nm), which the generated arrays break. The generated V7
# arrays keep it.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ----------------------------------------------------------------------------
# Bump landing
# ----------------------------------------------------------------------------
# Bumps at x = 25 + 50i, y = 25 + 50j um (i 0..11, j 0..2), 16 um pads, VDD
# where i + j is even. M9 carries VDD at x = 1.25 + 5k and VSS at 3.75 + 5k.
# Under each pad, every M9 stripe of the other net that touches the pad is
# cut for 9 um either side of the pad centre, so the pad lies over three
# stripes of its own net only. The cuts are made by M9 blockages, which stay
# in the database. No signal is routed above M7.
set block    [ord::get_db_block]
set m9       [[ord::get_db_tech] findLayer M9]
set m9_width 1.5
set pad_half 8.0
set cut_half 9.0

for {set i 0} {$i < 12} {incr i} {
    for {set j 0} {$j < 3} {incr j} {
        set bump_x [expr {25.0 + 50.0 * $i}]
        set bump_y [expr {25.0 + 50.0 * $j}]
        set other_x0 [expr {($i + $j) % 2 == 0 ? 3.75 : 1.25}]
        set reach [expr {$pad_half + $m9_width / 2.0}]
        for {set x [expr {$other_x0 + 5.0 * ceil(($bump_x - $reach - $other_x0) / 5.0)}]} \
            {$x <= $bump_x + $reach} {set x [expr {$x + 5.0}]} {
            odb::dbObstruction_create $block $m9 \
                [ord::microns_to_dbu [expr {$x - 0.5}]] [ord::microns_to_dbu [expr {$bump_y - $cut_half}]] \
                [ord::microns_to_dbu [expr {$x + 0.5}]] [ord::microns_to_dbu [expr {$bump_y + $cut_half}]]
        }
    }
}

# ----------------------------------------------------------------------------
# Lane tiles
# ----------------------------------------------------------------------------
# The tile's M6 straps are its power pins. Each top M7 strap that crosses one
# drops a via array on it.
set tile_masters {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [lsearch -exact $tile_masters [$master getName]] < 0} {
        lappend tile_masters [$master getName]
    }
}

define_pdn_grid -name tiles -macro -cells $tile_masters -voltage_domains CORE \
    -halo {1.08 1.08 1.08 1.08}
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078
