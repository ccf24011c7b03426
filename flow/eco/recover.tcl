# ============================================================================
# recover.tcl  Area from gates with slack to spare
# ============================================================================

# Sourced by tile_route.tcl after cut.tcl, while global routing is in
# incremental mode. The new cones take more area than the old cones and
# the ADC hold chains free, so gates far from critical timing are swapped
# to the narrower cell of the same function and threshold voltage until
# ECO_RECOVER_UM2 is freed. The frozen tile's parasitics time the unchanged
# nets. A swapped cell keeps its place and loses the wires of its nets, so
# the candidates that free the most area for each net routed again go
# first. A swap that leaves its output or a load above ECO_RECOVER_SLEW
# ps of slew is undone.

set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(ECO_SPEF)
}

# Pairs of a cell and its narrower twin, with the same pins
set narrower {
    XNOR2x2 XNOR2xp5  XOR2x2 XOR2xp5    XNOR2x1 XNOR2xp5  XOR2x1 XOR2xp5
    OAI21x1 OAI21xp5  AOI21x1 AOI21xp5  OAI22x1 OAI22xp5
    NOR2x1 NOR2xp33   NAND2x1 NAND2xp5  NOR2x1p5 NOR2xp67  NAND2x1p5 NAND2xp67
    AND2x4 AND2x2     OR2x4 OR2x2       AND3x2 AND3x1      OR3x2 OR3x1
    AO21x2 AO21x1     AO22x2 AO22x1     AO32x2 AO32x1      AO221x2 AO221x1
    BUFx8 BUFx4       BUFx6f BUFx4      BUFx5 BUFx3        BUFx4f BUFx2
    BUFx4 BUFx2       BUFx3 BUFx2       INVx3 INVx1        INVx2 INVx1
}
set slew_limit $::env(ECO_RECOVER_SLEW)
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
    set index -1
    for {set pair 0} {$pair < [llength $narrower]} {incr pair 2} {
        if {[lindex $narrower $pair] eq $base} {
            set index $pair
        }
    }
    if {$index < 0} {
        continue
    }
    set untouched 1
    set loads 0
    set nets 0
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
            continue
        }
        incr nets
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
    lappend candidates [list $inst $master $saving $setup [expr {double($saving) / $nets}]]
}

# Most area for each net routed again first, then the most slack
set candidates [lsort -real -decreasing -index 3 $candidates]
set candidates [lsort -real -decreasing -index 4 $candidates]

# Worst slew at a cell's output and its loads, ps
proc recover_slew {inst} {
    set worst 0
    set output [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"]
    foreach pin [concat $output [get_pins -of_objects [get_nets -of_objects $output] -filter "direction==input"]] {
        set slew [get_property $pin slew_max]
        if {![string is double -strict $slew]} {
            error "recover.tcl: no slew at [get_full_name $pin]"
        }
        set worst [expr {max($worst, $slew)}]
    }
    return $worst
}

set target [expr {$::env(ECO_RECOVER_UM2) * $dbu * $dbu}]
set freed 0
set resized 0
set undone 0
set kinds [dict create]
foreach candidate $candidates {
    if {$freed >= $target} {
        break
    }
    lassign $candidate inst master saving
    set old_master [$inst getMaster]
    $inst swapMaster $master
    if {[recover_slew $inst] > $slew_limit} {
        $inst swapMaster $old_master
        incr undone
        continue
    }
    dict incr kinds "[regsub {_ASAP7_75t_.*} [$old_master getName] {}] to [regsub {_ASAP7_75t_.*} [$master getName] {}]"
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
puts [format "ECO recovery: %d of %d candidates resized, %d undone for slew, %.2f um2 freed" \
          $resized [llength $candidates] $undone [expr {double($freed) / $dbu / $dbu}]]
foreach kind [lsort [dict keys $kinds]] {
    puts "ECO recovery: [dict get $kinds $kind] $kind"
}
if {$freed < $target} {
    error "recover.tcl: only [expr {double($freed) / $dbu / $dbu}] um2 of $::env(ECO_RECOVER_UM2) freed"
}
