# ============================================================================
# check_floorplan.tcl  Placed design against the floorplan targets
# ============================================================================

# Reads CHECK_DB (a placed database), CHECK_LEVEL (midge_lane or midge) and
# CHECK_CONFIG (the level's config.mk). Prints one line per target and ends
# with FLOORPLAN PASS or FLOORPLAN FAIL.

set failures 0

proc result {name ok detail} {
    global failures
    if {$ok} {
        puts [format "pass  %-22s %s" $name $detail]
    } else {
        puts [format "FAIL  %-22s %s" $name $detail]
        incr failures
    }
}

proc um {value} { return [ord::dbu_to_microns $value] }

proc setting {name} {
    set handle [open $::env(CHECK_CONFIG)]
    set text [read $handle]
    close $handle
    if {![regexp -line "^export\\s+$name\\s*\\??=\\s*(.*)$" $text -> value]} {
        return ""
    }
    return [string trim $value]
}

proc pin_side {bterm die} {
    set box [$bterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list \
        south [expr {$y - [$die yMin]}] \
        north [expr {[$die yMax] - $y}] \
        west  [expr {$x - [$die xMin]}] \
        east  [expr {[$die xMax] - $x}]]
    set best ""
    set nearest ""
    foreach {side distance} $distances {
        if {$nearest eq "" || $distance < $nearest} {
            set nearest $distance
            set best $side
        }
    }
    return $best
}

proc pin_x {bterm} {
    set box [$bterm getBBox]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

# Bits of a bus ordered by their x position, west to east
proc ordered {bterms} {
    set pairs {}
    foreach bterm $bterms {
        regexp {\[(\d+)\]} [$bterm getName] -> bit
        lappend pairs [list $bit [pin_x $bterm]]
    }
    set previous -1
    foreach pair [lsort -integer -index 0 $pairs] {
        if {[lindex $pair 1] < $previous} {
            return 0
        }
        set previous [lindex $pair 1]
    }
    return 1
}

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set level $::env(CHECK_LEVEL)

set die_width  [um [$die dx]]
set die_height [um [$die dy]]

# ----------------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------------

set top_layer [expr {$level eq "midge_lane" ? "M6" : "M7"}]
set configured [setting MAX_ROUTING_LAYER]
result routing_layer [expr {$configured eq $top_layer}] "MAX_ROUTING_LAYER $configured, target $top_layer"

set high_pins 0
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {[regexp {^M(\d+)$} $layer -> number] && $number > [string range $top_layer 1 end]} {
                incr high_pins
            }
        }
    }
}
result pin_layers [expr {$high_pins == 0}] "$high_pins signal pin shapes above $top_layer"

# ----------------------------------------------------------------------------
# Outline, utilization and pins of the tile
# ----------------------------------------------------------------------------

if {$level eq "midge_lane"} {
    set ratio [expr {$die_height / $die_width}]
    result outline_ratio [expr {abs($ratio - 2.0) < 0.02}] [format "%.2f x %.2f um, height/width %.3f" $die_width $die_height $ratio]
    result outline_limit [expr {$die_width <= 65.0 && $die_height <= 130.0}] "at most 65 x 130 um"

    set cell_area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isFiller]} continue
        set cell_area [expr {$cell_area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set utilization [expr {100.0 * $cell_area / $core_area}]
    result utilization [expr {abs($utilization - 58.0) <= 1.0}] [format "%.2f%% of the core, target 58%% within 1 point" $utilization]

    set wrong {}
    set adc {}
    set dec {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side [pin_side $bterm $die]
        set want north
        if {[regexp {^(adc_data|phase_code|clk_core)} $name]} {
            set want south
        }
        if {$side ne $want} {
            lappend wrong "$name on $side"
        }
        if {[string match adc_data* $name]} { lappend adc $bterm }
        if {[string match dec_data* $name]} { lappend dec $bterm }
    }
    result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their edge [lrange $wrong 0 3]"
    result adc_order [expr {[llength $adc] == 150 && [ordered $adc]}] "[llength $adc] adc_data pins, west to east by bit"
    result dec_order [expr {[llength $dec] == 50 && [ordered $dec]}] "[llength $dec] dec_data pins, west to east by bit"
}

# ----------------------------------------------------------------------------
# Die, tile row, channels and pins of the top
# ----------------------------------------------------------------------------

if {$level eq "midge"} {
    result die [expr {abs($die_width - 600.0) < 0.01 && abs($die_height - 150.0) < 0.01}] [format "%.2f x %.2f um, target 600 x 150" $die_width $die_height]

    set tiles {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "midge_lane"} {
            regexp {(\d+)\D*$} [$inst getName] -> lane
            lappend tiles [list $lane $inst]
        }
    }
    set tiles [lsort -integer -index 0 $tiles]
    result tile_count [expr {[llength $tiles] == 8}] "[llength $tiles] tiles"

    set orientation_ok 1
    set row_ok 1
    set widest 0.0
    set previous ""
    foreach pair $tiles {
        set inst [lindex $pair 1]
        if {[$inst getOrient] ne "R0" || ![$inst isFixed]} {
            set orientation_ok 0
        }
        set box [$inst getBBox]
        if {[um [$box yMin]] > 20.0} {
            set row_ok 0
        }
        if {$previous ne ""} {
            set channel [expr {[um [$box xMin]] - [um [$previous xMax]]}]
            if {$channel < 0} {
                set row_ok 0
            }
            set widest [expr {max($widest, $channel)}]
        }
        set previous $box
    }
    result tile_orientation $orientation_ok "every tile R0 and fixed"
    result tile_row $row_ok "tiles west to east by lane, along the south edge"
    result channels [expr {$widest <= 10.0 && [llength $tiles] == 8}] [format "widest channel %.2f um, at most 10" $widest]

    # Keep-out: no placement row within 1 um of a tile
    set intruding 0
    foreach row [$block getRows] {
        set box [$row getBBox]
        foreach pair $tiles {
            set tile [[lindex $pair 1] getBBox]
            set margin [ord::microns_to_dbu 1.0]
            if {[$box xMax] > [$tile xMin] - $margin && [$box xMin] < [$tile xMax] + $margin &&
                [$box yMax] > [$tile yMin] - $margin && [$box yMin] < [$tile yMax] + $margin} {
                incr intruding
            }
        }
    }
    result keepouts [expr {$intruding == 0}] "$intruding rows within 1 um of a tile"

    set wrong {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        set name [$bterm getName]
        set side [pin_side $bterm $die]
        set want west
        if {[regexp {^(adc_data|phase_code|clk_core)} $name]} {
            set want south
        } elseif {[regexp {^dec_} $name]} {
            set want north
        }
        if {$side ne $want} {
            lappend wrong "$name on $side"
            continue
        }
        # Lane buses lie within their own tile's span
        if {[regexp {^(adc_data|phase_code|dec_data|dec_valid)_(\d+)} $name -> bus lane] && [llength $tiles] == 8} {
            set box [[lindex [lindex $tiles $lane] 1] getBBox]
            set x [pin_x $bterm]
            if {$x < [$box xMin] || $x > [$box xMax]} {
                lappend wrong "$name outside tile $lane"
            }
        }
    }
    result pin_sides [expr {[llength $wrong] == 0}] "[llength $wrong] pins off their place [lrange $wrong 0 3]"

    # Bump map from the sign-off configuration's supply sources: each point
    # must lie under a bump pad of its own net
    set handle [open signoff/midge.toml]
    set text [read $handle]
    close $handle
    set bump_ok 1
    set counts {}
    foreach net {VDD VSS} {
        set start [string first "sources.$net" $text]
        set end [string first "\nsources." $text [expr {$start + 1}]]
        if {$end < 0} {
            set end [string first "\n\[" $text $start]
        }
        if {$start < 0} {
            set bump_ok 0
            lappend counts $net 0
            continue
        }
        set list [string range $text $start [expr {$end < 0 ? "end" : $end}]]
        set bumps {}
        foreach {match x y} [regexp -all -inline {\[\s*"M9"\s*,\s*([0-9.]+)\s*,\s*([0-9.]+)\s*\]} $list] {
            set i [expr {round(($x - 25.0) / 50.0)}]
            set j [expr {round(($y - 25.0) / 50.0)}]
            set near [expr {abs($x - 25.0 - 50.0 * $i) <= 8.0 && abs($y - 25.0 - 50.0 * $j) <= 8.0}]
            set parity [expr {($i + $j) % 2 == ($net eq "VDD" ? 0 : 1)}]
            if {!$near || !$parity || $i < 0 || $i > 11 || $j < 0 || $j > 2} {
                set bump_ok 0
            }
            dict set bumps "$i,$j" 1
        }
        lappend counts $net [dict size $bumps]
    }
    set vdd [dict get $counts VDD]
    set vss [dict get $counts VSS]
    result bumps [expr {$bump_ok && $vdd == 18 && $vss == 18}] "bumps fed: VDD $vdd, VSS $vss, target 18 each on the 50 um map"
}

if {$failures} {
    puts "FLOORPLAN FAIL: $failures targets missed"
    exit 1
}
puts "FLOORPLAN PASS"
