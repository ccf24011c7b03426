# ============================================================================
# joined.tcl  Static drop of the joined top and tile grids
# ============================================================================

# Run by tests/ir/joined.py, which writes the bump source files and judges
# the result. Reads JOINED_TOP_DB, JOINED_TILE_DB, JOINED_TOP_POWER,
# JOINED_TILE_POWER (per-instance power tables of the peak workload),
# JOINED_SOURCES (folder of VDD.vsrc and VSS.vsrc), JOINED_SCALE,
# JOINED_RC (the platform's setRC.tcl) and JOINED_OUT.

set supply 0.70
set scale  $::env(JOINED_SCALE)
set out    $::env(JOINED_OUT)

proc fail {message} {
    puts "JOINED ERROR $message"
    exit 1
}

proc bare {name} { return [string map {\\ {}} $name] }

# Instance power in W by instance name, as sign-off's power check wrote it
proc read_power {path} {
    set handle [open $path]
    set header [gets $handle]
    if {[lrange [split $header \t] 0 1] ne {instance cell} || [lindex [split $header \t] 5] ne "total_w"} {
        fail "$path: unexpected header '$header'"
    }
    set powers [dict create]
    set number 1
    while {[gets $handle line] >= 0} {
        incr number
        set fields [split $line \t]
        if {[llength $fields] != 6 || ![string is double -strict [lindex $fields 5]]} {
            fail "$path:$number: unparsed line '$line'"
        }
        dict set powers [lindex $fields 0] [list [lindex $fields 1] [lindex $fields 5]]
    }
    close $handle
    if {[dict size $powers] == 0} {
        fail "$path: no instances"
    }
    return $powers
}

foreach name {JOINED_TOP_DB JOINED_TILE_DB JOINED_TOP_POWER JOINED_TILE_POWER JOINED_RC} {
    if {![file readable $::env($name)]} {
        fail "$name: cannot read $::env($name)"
    }
}

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------
read_db $::env(JOINED_TOP_DB)
set block [ord::get_db_block]
set db    [ord::get_db]
set tech  [ord::get_db_tech]

set tile_db [odb::dbDatabase_create]
odb::read_db $tile_db $::env(JOINED_TILE_DB)
set tile_block [[$tile_db getChip] getBlock]
set tile_master [$tile_block getName]

set top_powers  [read_power $::env(JOINED_TOP_POWER)]
set tile_powers [read_power $::env(JOINED_TILE_POWER)]

# ----------------------------------------------------------------------------
# Top cells
# ----------------------------------------------------------------------------
set top_cells 0
set top_total 0.0
set listed 0
foreach inst [$block getInsts] {
    set name [bare [$inst getName]]
    if {![dict exists $top_powers $name]} {
        fail "top instance $name is not in $::env(JOINED_TOP_POWER)"
    }
    incr listed
    lassign [dict get $top_powers $name] cell_master watts
    if {$cell_master ne [[$inst getMaster] getName]} {
        fail "top instance $name is $cell_master in the power table, [[$inst getMaster] getName] in the database"
    }
    if {$watts > 0.0} {
        psm::set_inst_power $inst [sta::cmd_scene] [expr {$watts * $scale}]
        set top_total [expr {$top_total + $watts}]
        incr top_cells
    }
}
if {$listed != [dict size $top_powers]} {
    fail "$::env(JOINED_TOP_POWER) lists [dict size $top_powers] instances, the top database $listed"
}
puts [format "JOINED TOP_CELLS %d with current, %.4f mW" $top_cells [expr {$top_total * 1e3}]]

# ----------------------------------------------------------------------------
# Tile vias
# ----------------------------------------------------------------------------
# The tile's generated vias are rebuilt in the top block from their
# parameters, with the layers taken from the top's technology.
set via_map [dict create]
foreach via [$tile_block getVias] {
    if {![$via hasParams]} {
        fail "tile via [$via getName] has no parameters"
    }
    set params [$via getViaParams]
    $params setBottomLayer [$tech findLayer [[$params getBottomLayer] getName]]
    $params setCutLayer    [$tech findLayer [[$params getCutLayer] getName]]
    $params setTopLayer    [$tech findLayer [[$params getTopLayer] getName]]
    set copy [odb::dbVia_create $block "${tile_master}_[$via getName]"]
    $copy setViaParams $params
    dict set via_map [$via getName] $copy
}

# ----------------------------------------------------------------------------
# Tiles flattened into the top
# ----------------------------------------------------------------------------
# Each tile instance is replaced by its own supply wires and vias and by
# those of its cells that draw current. Decaps, fillers and tap cells carry
# no current and only add nodes, so they are left out.
set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $tile_master} {
        lappend tiles $inst
    }
}
if {[llength $tiles] == 0} {
    fail "no instance of $tile_master in the top"
}

set powered [dict create]
set tile_total 0.0
set skipped 0
foreach cell [$tile_block getInsts] {
    set name [bare [$cell getName]]
    if {![dict exists $tile_powers $name]} {
        fail "tile instance $name is not in $::env(JOINED_TILE_POWER)"
    }
    lassign [dict get $tile_powers $name] cell_master watts
    if {$cell_master ne [[$cell getMaster] getName]} {
        fail "tile instance $name is $cell_master in the power table, [[$cell getMaster] getName] in the database"
    }
    if {$watts > 0.0} {
        dict set powered [$cell getName] $watts
        set tile_total [expr {$tile_total + $watts}]
    } else {
        incr skipped
    }
}
if {[dict size $tile_powers] != [llength [$tile_block getInsts]]} {
    fail "$::env(JOINED_TILE_POWER) lists [dict size $tile_powers] instances, the tile database [llength [$tile_block getInsts]]"
}
puts [format "JOINED TILE_CELLS %d with current, %.4f mW, %d without" \
    [dict size $powered] [expr {$tile_total * 1e3}] $skipped]

set total [expr {$top_total * $scale}]
foreach tile $tiles {
    set tile_name [$tile getName]
    if {[$tile getOrient] ne "R0"} {
        fail "$tile_name is [$tile getOrient], only R0 tiles are flattened"
    }
    lassign [$tile getOrigin] dx dy
    set box [$tile getBBox]
    puts [format "JOINED TILE %s %.3f %.3f %.3f %.3f" [bare $tile_name] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
        [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]

    # Supply wires and vias
    set shapes 0
    foreach tile_net [$tile_block getNets] {
        set type [$tile_net getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$block findNet [$tile_net getName]]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            fail "tile supply [$tile_net getName] has no $type net of that name in the top"
        }
        foreach tile_wire [$tile_net getSWires] {
            set wire [odb::dbSWire_create $net ROUTED]
            foreach shape [$tile_wire getWires] {
                set kind [$shape getWireShapeType]
                if {[$shape isVia]} {
                    lassign [$shape getViaXY] x y
                    if {[$shape getTechVia] ne "NULL"} {
                        set via [$tech findVia [[$shape getTechVia] getName]]
                    } else {
                        set via [dict get $via_map [[$shape getBlockVia] getName]]
                    }
                    odb::dbSBox_create $wire $via [expr {$x + $dx}] [expr {$y + $dy}] $kind
                } else {
                    odb::dbSBox_create $wire [$tech findLayer [[$shape getTechLayer] getName]] \
                        [expr {[$shape xMin] + $dx}] [expr {[$shape yMin] + $dy}] \
                        [expr {[$shape xMax] + $dx}] [expr {[$shape yMax] + $dy}] $kind
                }
                incr shapes
            }
        }
    }

    # Cells that draw current, each tied to the top's supply nets
    set cells 0
    foreach cell [$tile_block getInsts] {
        if {![dict exists $powered [$cell getName]]} continue
        set master [$db findMaster [[$cell getMaster] getName]]
        if {$master eq "NULL"} {
            fail "no master [[$cell getMaster] getName] in the top's libraries"
        }
        set copy [odb::dbInst_create $block $master "$tile_name/[$cell getName]"]
        lassign [$cell getOrigin] x y
        $copy setOrient [$cell getOrient]
        $copy setOrigin [expr {$x + $dx}] [expr {$y + $dy}]
        $copy setPlacementStatus FIRM
        set supplies 0
        foreach iterm [$cell getITerms] {
            if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
            [$copy findITerm [[$iterm getMTerm] getName]] connect [$block findNet [[$iterm getNet] getName]]
            incr supplies
        }
        if {$supplies != 2} {
            fail "tile cell [$cell getName] has $supplies supply connections"
        }
        set watts [expr {[dict get $powered [$cell getName]] * $scale}]
        psm::set_inst_power $copy [sta::cmd_scene] $watts
        set total [expr {$total + $watts}]
        incr cells
    }
    puts "JOINED FLAT [bare $tile_name] supply shapes $shapes cells $cells"
    odb::dbInst_destroy $tile
}
odb::dbDatabase_destroy $tile_db
puts [format "JOINED POWER %.6f mW at scale %s" [expr {$total * 1e3}] $scale]

# ----------------------------------------------------------------------------
# Layer resistance
# ----------------------------------------------------------------------------
# No Liberty is read, so that psm takes the instance powers above and adds
# no power of its own. The command units are then set by hand, and only the
# platform's layer and via values are taken, since its set_wire_rc lines
# need Liberty units and play no part in the grid.
set_cmd_units -time ns -capacitance pF -resistance kOhm -distance um
set handle [open $::env(JOINED_RC)]
foreach line [split [read $handle] \n] {
    if {[string match "set_layer_rc *" $line]} {
        eval $line
    }
}
close $handle

# The platform gives M8 and M9 no resistance. These are the extraction
# rules' values for a minimum-width (40 nm) wire.
set_layer_rc -layer M8 -resistance 8.44656e-3 -capacitance 1.0e-10
set_layer_rc -layer M9 -resistance 8.89465e-3 -capacitance 1.0e-10
set_debug_level PSM resistance 1

# ----------------------------------------------------------------------------
# Bumps and drop
# ----------------------------------------------------------------------------
# psm moves a source that meets no strap to the nearest node without a
# word, so every source point must lie on an M9 shape of its own net.
proc on_strap {net x y} {
    foreach wire [$net getSWires] {
        foreach shape [$wire getWires] {
            if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M9"} continue
            if {$x >= [$shape xMin] && $x <= [$shape xMax] && $y >= [$shape yMin] && $y <= [$shape yMax]} {
                return 1
            }
        }
    }
    return 0
}

set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0.0

foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set sources $::env(JOINED_SOURCES)/$net_name.vsrc
    if {![file readable $sources]} {
        fail "cannot read $sources"
    }
    set handle [open $sources]
    set count 0
    while {[gets $handle line] >= 0} {
        lassign [split $line ,] x y
        if {![on_strap $net [ord::microns_to_dbu [string trim $x]] [ord::microns_to_dbu [string trim $y]]]} {
            fail "$net_name source at ($x, $y) lies on no M9 shape of $net_name"
        }
        incr count
    }
    close $handle
    puts "JOINED SOURCES $net_name $count"

    analyze_power_grid -net $net_name -vsrc $sources -voltage_file $out/$net_name.voltage.csv \
        -error_file $out/$net_name.errors.rpt
}
puts "JOINED DONE"
