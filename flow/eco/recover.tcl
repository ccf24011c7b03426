# ============================================================================
# recover.tcl  Area from gates with slack to spare
# ============================================================================

# Sourced by tile_route.tcl after cut.tcl, while global routing is in
# incremental mode. The new cones take more area than the old cones and
# the ADC hold chains free, so gates far from critical timing are swapped
# to the narrower cell of the same function and threshold voltage until
# ECO_RECOVER_UM2 is freed. The frozen tile's parasitics time the unchanged
# nets. A swapped cell keeps its place and loses the wires of its nets.

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}

set narrower {XNOR2x2 XNOR2xp5 XOR2x2 XOR2xp5 OAI21x1 OAI21xp5 NOR2x1 NOR2xp33 NAND2x1 NAND2xp5}
set setup_floor $::env(ECO_RECOVER_SLACK)
set hold_floor $::env(ECO_HOLD_MARGIN)

# Candidates: unchanged gates with few loads and slack to spare
set candidates {}
foreach inst [$block getInsts] {
    if {[dict exists $new_names [$inst getName]]} {
        continue
    }
    if {![regexp {^([A-Za-z0-9]+)_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> base vt]} {
        continue
    }
    set index [lsearch -exact $narrower $base]
    if {$index < 0 || $index % 2 == 1} {
        continue
    }
    set untouched 1
    set loads 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        if {[dict exists $changed_nets [$net getName]]} {
            set untouched 0
        }
        if {[$iterm isOutputSignal]} {
            foreach other [$net getITerms] {
                if {[$other isInputSignal]} {
                    incr loads
                }
            }
        }
    }
    if {!$untouched || $loads > 2} {
        continue
    }
    set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {![string is double -strict $setup] || ![string is double -strict $hold]} {
        continue
    }
    if {$setup < $setup_floor || $hold < $hold_floor} {
        continue
    }
    set master [$db findMaster "[lindex $narrower [expr {$index + 1}]]_ASAP7_75t_$vt"]
    if {$master eq "NULL"} {
        continue
    }
    set saving [expr {([[$inst getMaster] getWidth] - [$master getWidth]) * [$master getHeight]}]
    lappend candidates [list $inst $master $saving $setup]
}

# Largest saving first, then the most slack
set candidates [lsort -real -decreasing -index 3 $candidates]
set candidates [lsort -integer -decreasing -index 2 $candidates]

set target [expr {$::env(ECO_RECOVER_UM2) * $dbu * $dbu}]
set freed 0
set resized 0
foreach candidate $candidates {
    if {$freed >= $target} {
        break
    }
    lassign $candidate inst master saving
    $inst swapMaster $master
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
            set wire [$net getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
        }
    }
    set freed [expr {$freed + $saving}]
    incr resized
}
puts [format "ECO recovery: %d of %d candidates resized, %.2f um2 freed" $resized [llength $candidates] \
          [expr {double($freed) / $dbu / $dbu}]]
if {$freed < $target} {
    error "recover.tcl: only [expr {double($freed) / $dbu / $dbu}] um2 of $::env(ECO_RECOVER_UM2) freed"
}
