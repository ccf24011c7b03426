# ============================================================================
# cell_census.tcl  Placed cells by the step that made them
# ============================================================================

# CENSUS_DB names the database. Cells are sorted by the names that each step
# gives its own cells; every other standard cell came from synthesis.
read_db $::env(CENSUS_DB)

set kinds {
    hold      {^hold[0-9]}
    clock     {^(clkbuf|clkload|delaybuf|clone|cts)}
    trunk     {^(south|north|tile|register)_clock|^south_delay}
    ports     {^(input|output)[0-9]}
    placement {^(place|wire|split|max_length)[0-9]}
    setup     {^(rebuffer|gate_clone|sizeup)[0-9]|^buffer[0-9]}
    eco       {^eco}
}

set counts [dict create]
foreach {kind pattern} $kinds {
    dict set counts $kind 0
}
dict set counts synthesis 0
set physical 0
set macros 0

foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        incr macros
        continue
    }
    if {[$master getType] ne "CORE"} {
        incr physical
        continue
    }
    set leaf [lindex [split [$inst getName] /] end]
    set found synthesis
    foreach {kind pattern} $kinds {
        if {[regexp $pattern $leaf]} {
            set found $kind
            break
        }
    }
    dict incr counts $found
}

set total 0
dict for {kind count} $counts {
    puts [format "CENSUS %-10s %7d" $kind $count]
    incr total $count
}
puts [format "CENSUS %-10s %7d" total $total]
puts [format "CENSUS %-10s %7d" physical $physical]
puts [format "CENSUS %-10s %7d" macros $macros]
