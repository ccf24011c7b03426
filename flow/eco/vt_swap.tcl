# ============================================================================
# vt_swap.tcl  Threshold swap on the worst setup paths of the routed tile
# ============================================================================

# Run by flow/eco/eco.mk through the flow's run target, in the tile's results
# folder, after the routed repair and the fillers. Reads 5_route.odb with the
# wires extracted in a session of its own, and while some setup endpoint at
# the slow corner lies below VT_SWAP_MARGIN, swaps the slowest cell of the
# worst path that has a faster threshold flavour of the same size and
# footprint (R or L to SL). The flavours share their pins, so no wire moves
# and nothing is routed again. Writes 5_route.odb back. Settings:
#
#   VT_SWAP_MARGIN   setup slack to reach, ps
#   VT_SWAP_LIMIT    most cells swapped
#
# The routed repair of the flow (route_eco.tcl) ends each round with new
# nets repaired on estimated wires; a last miss of a few picoseconds on the
# extracted wires is cleared here without a further round and its reroute.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]

proc vt_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "vt_swap.tcl: $name is not set"
    }
    return $::env($name)
}

set margin [expr {[vt_setting VT_SWAP_MARGIN] * 1e-12}]
set limit [vt_setting VT_SWAP_LIMIT]
set db [ord::get_db]
set block [ord::get_db_block]

# Wires extracted in a session of their own, as in route_eco.tcl
set spef $::env(RESULTS_DIR)/5_route_vt.spef
set script $::env(OBJECTS_DIR)/extract_vt.tcl
set file [open $script w]
puts $file "read_db $::env(RESULTS_DIR)/5_route.odb"
puts $file "define_process_corner -ext_model_index 0 X"
puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
puts $file "write_spef $spef"
close $file
exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script \
    >& $::env(LOG_DIR)/5_4_extract_vt.log
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
}

proc faster_master {master_name} {
    if {![regexp {^(.*_ASAP7_75t_)(R|L)$} $master_name -> stem flavour]} {
        return ""
    }
    set name "${stem}SL"
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        return ""
    }
    foreach pattern $::env(DONT_USE_CELLS) {
        if {[string match $pattern $name]} {
            return ""
        }
    }
    return $master
}

set slow [lindex $::env(CORNERS) 0]
set swapped {}
set before [sta::worst_slack_cmd max]
puts [format "VT start: setup %.1f ps at the %s corner" [expr {$before * 1e12}] $slow]

while {[sta::worst_slack_cmd max] < $margin && [llength $swapped] < $limit} {
    set path [lindex [find_timing_paths -path_delay max -group_path_count 1 -corner $slow] 0]
    if {$path eq ""} {
        error "vt_swap.tcl: no worst path found"
    }
    # the cell of the path with the largest delay that has a faster flavour
    set best ""
    set best_delay -1
    set previous_arrival ""
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        set arrival [get_property $point arrival]
        if {$previous_arrival ne "" && [get_property $pin direction] eq "output"} {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst ne "NULL" && ![$inst isDoNotTouch]
                && [faster_master [[$inst getMaster] getName]] ne ""
                && [lsearch -exact $swapped [$inst getName]] < 0
                && $arrival - $previous_arrival > $best_delay} {
                set best $inst
                set best_delay [expr {$arrival - $previous_arrival}]
            }
        }
        set previous_arrival $arrival
    }
    if {$best eq ""} {
        puts "VT: no cell of the worst path has a faster flavour"
        break
    }
    set from [[$best getMaster] getName]
    set master [faster_master $from]
    $best swapMaster $master
    lappend swapped [$best getName]
    puts [format "VT swap %s %s -> %s, setup now %.1f ps" [$best getName] $from [$master getName] \
              [expr {[sta::worst_slack_cmd max] * 1e12}]]
}

check_placement -verbose
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
puts [format "VT final: %d cells swapped, setup %.1f ps, hold %.1f ps, slew misses %d" \
          [llength $swapped] [expr {$setup * 1e12}] [expr {$hold * 1e12}] [sta::max_slew_violation_count]]
if {$setup < $margin} {
    puts "ERROR: setup stays below the margin of [vt_setting VT_SWAP_MARGIN] ps"
    exit 1
}
orfs_write_db $::env(RESULTS_DIR)/5_route.odb
