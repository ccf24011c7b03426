# ============================================================================
# cut.tcl  Functional patch of a loaded database, cut at registers
# ============================================================================

# Sourced by tile_route.tcl between global_route -start_incremental and
# -end_incremental. Sources the plan of flow/eco/cone_cut.py (ECO_PLAN),
# removes the old cones, places the new cells in the room that they free,
# clocks and chains new flip-flops, and takes the wires off every net
# whose pins changed. Nets left without pins are destroyed by the caller
# once global routing has left incremental mode, since the router keeps
# them among its changed nets until then.

set db [ord::get_db]
set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)

# ----------------------------------------------------------------------------
# Plan commands
# ----------------------------------------------------------------------------

set new_insts {}
set new_registers {}
set dead_nets {}
set lost_loads {}
set changed_nets [dict create]

proc changed {net} {
    dict set ::changed_nets [$net getName] 1
}

proc target_net {target} {
    lassign $target kind name
    switch $kind {
        net - new {
            set net [$::block findNet $name]
            if {$net eq "NULL"} {
                error "cut.tcl: net $name is not in the database"
            }
            return $net
        }
        tie {
            set net_name "${::prefix}_tie_[string tolower $name]"
            set net [$::block findNet $net_name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $::block $net_name]
                set inst [odb::dbInst_create $::block [$::db findMaster "TIE${name}x1_ASAP7_75t_R"] $net_name]
                [$inst findITerm [string index $name 0]] connect $net
                lappend ::new_insts $inst
            }
            return $net
        }
    }
    error "cut.tcl: unknown target $target"
}

proc connect {inst pin net} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL"} {
        error "cut.tcl: [$inst getName] has no pin $pin"
    }
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        $iterm disconnect
        lappend ::lost_loads $old
        changed $old
    }
    $iterm connect $net
    changed $net
}

proc eco_net {name} {
    if {[$::block findNet $name] ne "NULL"} {
        error "cut.tcl: net $name exists"
    }
    odb::dbNet_create $::block $name
}

proc eco_cell {name master connections} {
    set cell [$::db findMaster $master]
    if {$cell eq "NULL"} {
        error "cut.tcl: no cell $master"
    }
    set inst [odb::dbInst_create $::block $cell $name]
    foreach {pin target} $connections {
        connect $inst $pin [target_net $target]
    }
    lappend ::new_insts $inst
}

# A new flip-flop is the scan twin of the cell that synthesis chose
proc eco_register {name master output peers} {
    regsub {^DFFHQN} $master SDFH scan_master
    regsub {_ASAP7_75t_[A-Z]+$} $scan_master _ASAP7_75t_L scan_master
    set inst [odb::dbInst_create $::block [$::db findMaster $scan_master] $name]
    connect $inst QN [odb::dbNet_create $::block $output]
    lappend ::new_insts $inst
    lappend ::new_registers [list $inst $peers]
}

proc eco_join {name pin target} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "cut.tcl: no instance $name"
    }
    connect $inst $pin [target_net $target]
}

proc eco_join_port {port target} {
    error "cut.tcl: a changed output port ($port) is not handled"
}

# A removed flip-flop leaves its scan chain joined around it
proc eco_remove_register {name} {
    set inst [$::block findInst $name]
    set scan_in [[$inst findITerm SI] getNet]
    set output [[$inst findITerm QN] getNet]
    foreach iterm [$output getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
            set next [$iterm getInst]
            connect $next SI $scan_in
        }
    }
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            lappend ::lost_loads $net
            changed $net
        }
    }
    odb::dbInst_destroy $inst
}

source $::env(ECO_PLAN)

# ----------------------------------------------------------------------------
# Old cones
# ----------------------------------------------------------------------------
# Logic whose outputs no longer reach a load is removed, back to the
# registers and ports. Fan-in that other registers still use stays.

proc has_loads {net} {
    if {[llength [$net getBTerms]] > 0} {
        return 1
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            return 1
        }
    }
    return 0
}

set removed_cells 0
set removed_area 0
while {[llength $lost_loads] > 0} {
    set net [lindex $lost_loads end]
    set lost_loads [lrange $lost_loads 0 end-1]
    if {[has_loads $net]} {
        continue
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        }
    }
    if {$driver eq "NULL" || [$driver isDoNotTouch]} {
        continue
    }
    set master [$driver getMaster]
    if {[$master isSequential] || [$master getType] ne "CORE"} {
        continue
    }
    set outputs_loaded 0
    foreach iterm [$driver getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [has_loads [$iterm getNet]]} {
            set outputs_loaded 1
        }
    }
    if {$outputs_loaded} {
        continue
    }
    set inputs {}
    set outputs {}
    foreach iterm [$driver getITerms] {
        set other [$iterm getNet]
        if {$other eq "NULL" || [$other getSigType] ne "SIGNAL"} {
            continue
        }
        if {[$iterm isInputSignal]} {
            lappend inputs $other
        } else {
            lappend outputs $other
        }
    }
    incr removed_cells
    set removed_area [expr {$removed_area + [$master getWidth] * [$master getHeight]}]
    odb::dbInst_destroy $driver
    foreach other $outputs {
        dict unset changed_nets [$other getName]
        lappend dead_nets $other
    }
    foreach other $inputs {
        changed $other
        lappend lost_loads $other
    }
}

set dbu [$block getDbUnitsPerMicron]
set added_area 0
foreach inst $new_insts {
    set master [$inst getMaster]
    set added_area [expr {$added_area + [$master getWidth] * [$master getHeight]}]
}
puts [format "ECO cut: %d cells added (%.2f um2), %d cells removed (%.2f um2)" \
          [llength $new_insts] [expr {double($added_area) / $dbu / $dbu}] \
          $removed_cells [expr {double($removed_area) / $dbu / $dbu}]]

# ----------------------------------------------------------------------------
# Area from the hold chains of the ADC inputs
# ----------------------------------------------------------------------------
# The frozen tile holds each adc_data bit with a chain of two or three
# BUFx2 (391 cells, 28.5 um2). One delay cell of at least the chain's delay
# takes the place of each chain, which frees the area that the new cones
# need. Hold is checked again by the routed repair rounds.

set recovered 0
set recovered_area 0
foreach bterm [$block getBTerms] {
    if {![string match adc_data* [$bterm getName]]} {
        continue
    }
    set port_net [$bterm getNet]
    set chain {}
    set net $port_net
    while 1 {
        set loads {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                lappend loads $iterm
            }
        }
        if {[llength $loads] != 1} break
        set inst [[lindex $loads 0] getInst]
        if {![string match hold* [$inst getName]] || ![string match BUFx2_* [[$inst getMaster] getName]]} break
        lappend chain $inst
        set net [[$inst findITerm Y] getNet]
    }
    if {[llength $chain] < 2} {
        continue
    }
    set output $net
    set master [$db findMaster [expr {[llength $chain] == 2 ? "HB3xp67_ASAP7_75t_R" : "HB4xp67_ASAP7_75t_R"}]]
    set location [[lindex $chain 0] getLocation]
    foreach inst $chain {
        set middle [[$inst findITerm Y] getNet]
        set recovered_area [expr {$recovered_area + [[$inst getMaster] getWidth] * [[$inst getMaster] getHeight]}]
        odb::dbInst_destroy $inst
        if {$middle ne $output} {
            dict unset changed_nets [$middle getName]
            lappend dead_nets $middle
        }
    }
    regsub -all {[^A-Za-z0-9]+} [$bterm getName] _ suffix
    set delay [odb::dbInst_create $block $master "${prefix}_hold_[string trim $suffix _]"]
    connect $delay A $port_net
    connect $delay Y $output
    $delay setLocation {*}$location
    $delay setPlacementStatus PLACED
    lappend new_insts $delay
    set recovered_area [expr {$recovered_area - [$master getWidth] * [$master getHeight]}]
    incr recovered [llength $chain]
}
puts [format "ECO hold chains: %d buffers replaced, %.2f um2 recovered" $recovered \
          [expr {double($recovered_area) / $dbu / $dbu}]]

# ----------------------------------------------------------------------------
# Placement of the new cells
# ----------------------------------------------------------------------------
# Each new cell starts at the mean of the cells that it connects to, over
# nets of up to 16 pins, and detailed placement then legalizes the new
# cells alone.

set new_names [dict create]
foreach inst $new_insts {
    dict set new_names [$inst getName] 1
}

proc centre {inst} {
    set xs 0
    set ys 0
    set count 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] > 16} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour eq $inst || [$neighbour getPlacementStatus] eq "NONE"} {
                continue
            }
            lassign [$neighbour getLocation] x y
            set xs [expr {$xs + $x}]
            set ys [expr {$ys + $y}]
            incr count
        }
    }
    if {$count == 0} {
        return {}
    }
    return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

for {set pass 0} {$pass < 6} {incr pass} {
    foreach inst $new_insts {
        set point [centre $inst]
        if {$point ne ""} {
            $inst setLocation {*}$point
            $inst setPlacementStatus PLACED
        }
    }
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "cut.tcl: [$inst getName] has no placed neighbour"
    }
}

set locked {}
foreach inst [$block getInsts] {
    if {![dict exists $new_names [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked {
    $inst setPlacementStatus PLACED
}
check_placement -verbose

# ----------------------------------------------------------------------------
# Clock and scan of new flip-flops
# ----------------------------------------------------------------------------
# A new flip-flop takes the clock leaf of the nearest register on the same
# clock, and enters the scan chain ahead of the nearest scan flip-flop.

proc distance {first second} {
    lassign [$first getLocation] x1 y1
    lassign [$second getLocation] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

foreach entry $new_registers {
    lassign $entry inst peers
    set nearest "NULL"
    foreach name $peers {
        set peer [$block findInst $name]
        if {$peer ne "NULL" && ($nearest eq "NULL" || [distance $inst $peer] < [distance $inst $nearest])} {
            set nearest $peer
        }
    }
    if {$nearest eq "NULL"} {
        error "cut.tcl: no register shares the clock of [$inst getName]"
    }
    connect $inst CLK [[$nearest findITerm CLK] getNet]
    set next "NULL"
    foreach other [$block getInsts] {
        if {[string match SDFH* [[$other getMaster] getName]] && $other ne $inst
            && ![dict exists $new_names [$other getName]]
            && ($next eq "NULL" || [distance $inst $other] < [distance $inst $next])} {
            set next $other
        }
    }
    connect $inst SE [[$next findITerm SE] getNet]
    connect $inst SI [[$next findITerm SI] getNet]
    connect $next SI [[$inst findITerm QN] getNet]
    puts "ECO register [$inst getName]: clock of [$nearest getName], scan ahead of [$next getName]"
}

global_connect

# ----------------------------------------------------------------------------
# Wires of the changed nets
# ----------------------------------------------------------------------------

set rerouted 0
foreach name [dict keys $changed_nets] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
    incr rerouted
}
puts "ECO cut: $rerouted nets to route"
