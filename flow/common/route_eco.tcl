# ============================================================================
# route_eco.tcl  Detailed route, routed repair and incremental route
# ============================================================================

# Run by the project Makefile through the flow's run target, in the level's
# results folder, after global routing. Writes 5_2_route.odb, on which the
# flow then places the fillers. Settings from the level's config.mk:
#
#   ECO_SDC           flow constraints, read again with the tree built
#   ECO_SLEW_MARGIN   percent below the Liberty slew limit that repair keeps
#   ECO_SETUP_MARGIN  setup slack kept, ps
#   ECO_HOLD_MARGIN   hold slack kept, ps
#   ECO_MAX_FANOUT    fanout limit of the repair rounds
#   ECO_ROUNDS        most repair rounds
#   ECO_HOLD_CELLS    delay cells that hold repair alone may use (optional)
#
# Placement parasitics under-read long fan-out nets: on the routed tile a
# BUFx24 drove 129 loads at 356 ps slew while repair at placement had read
# it within the limit. The repair therefore runs again on the extracted
# wires of the routed block. The router reroutes only the changed nets when
# it runs again in the same session; a routed database read from disk is
# routed again in full, and a full reroute after a repair moved the tile's
# worst setup path by 12 ps.

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc

# The flow's own steps bar these cells each in its script, and loading does
# not. Without the list the rounds on the top used 585 HB*xp67 cells, and one
# HB1xp67 drove 87 um of wire to a BUFx16f at 323 ps of slew.
set_dont_use $::env(DONT_USE_CELLS)

set ::clock_tree_built 1
source $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $::env(FASTROUTE_TCL)

set block [ord::get_db_block]

proc eco_setting {name} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "route_eco.tcl: $name is not set"
    }
    return $::env($name)
}

proc eco_route {tag} {
    set drc $::env(REPORTS_DIR)/5_route_drc_$tag.rpt
    detailed_route -output_drc $drc -output_maze $::env(RESULTS_DIR)/maze.log \
        -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
    set violations 0
    set file [open $drc]
    foreach line [split [read $file] \n] {
        if {[string match violation* $line]} {
            incr violations
        }
    }
    close $file
    puts "ECO $tag route: $violations router violations"
    return $violations
}

# Extraction runs in a session of its own on the database just written,
# since extract_parasitics drops the router's patches from the wires of the
# session that runs it.
proc eco_extract {tag} {
    set spef $::env(RESULTS_DIR)/5_route_$tag.spef
    set script $::env(OBJECTS_DIR)/extract_$tag.tcl
    set file [open $script w]
    puts $file "read_db $::env(RESULTS_DIR)/5_2_route.odb"
    puts $file "define_process_corner -ext_model_index 0 X"
    puts $file "extract_parasitics -ext_model_file $::env(RCX_RULES)"
    puts $file "write_spef $spef"
    close $file
    exec $::env(OPENROAD_EXE) -no_init -no_splash -threads $::env(NUM_CORES) -exit $script \
        >& $::env(LOG_DIR)/5_2_extract_$tag.log
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $spef
    }
}

proc eco_report {tag} {
    set setup [sta::worst_slack_cmd max]
    set hold  [sta::worst_slack_cmd min]
    puts [format "ECO %s: setup %.1f ps, hold %.1f ps, slew misses %d, capacitance misses %d" \
              $tag [expr {$setup * 1e12}] [expr {$hold * 1e12}] \
              [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
    report_tns -digits 1
    report_check_types -max_slew -violators
}

# ----------------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------------

set violations [eco_route first]
orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
eco_extract first

# ----------------------------------------------------------------------------
# Repair rounds on the extracted wires
# ----------------------------------------------------------------------------
# A round repairs slew, fanout, setup and hold, legalizes the new and resized
# cells only, and routes the changed nets again. New nets are repaired on
# estimated wires, so the next round reads them extracted. The fanout limit
# holds only here: one BUFx24 that drove 129 register enables across the
# tile was split by slew repair into a chain of two, 38 ps slower than
# before, where a tree of short branches was needed. A limit of 32 split
# 214 nets of the tile and added 1,234 cells; 64 splits the 16 largest.
set_max_fanout [eco_setting ECO_MAX_FANOUT] [current_design]

for {set round 1} {$round <= [eco_setting ECO_ROUNDS]} {incr round} {
    eco_report "round $round"
    set clean [expr {[sta::worst_slack_cmd max] >= 0 && [sta::worst_slack_cmd min] >= 0
                     && [sta::max_slew_violation_count] == 0 && [sta::max_capacitance_violation_count] == 0}]
    if {$clean} break

    set before [dict create]
    foreach inst [$block getInsts] {
        dict set before [$inst getName] [[$inst getMaster] getName]
    }

    global_route -start_incremental
    repair_design -slew_margin [eco_setting ECO_SLEW_MARGIN] -cap_margin [eco_setting ECO_SLEW_MARGIN] -verbose
    repair_timing -setup -setup_margin [eco_setting ECO_SETUP_MARGIN] -repair_tns 100 -verbose
    if {[info exists ::env(ECO_HOLD_CELLS)] && $::env(ECO_HOLD_CELLS) ne ""} {
        unset_dont_use $::env(ECO_HOLD_CELLS)
    }
    repair_timing -hold -hold_margin [eco_setting ECO_HOLD_MARGIN] -verbose
    if {[info exists ::env(ECO_HOLD_CELLS)] && $::env(ECO_HOLD_CELLS) ne ""} {
        set_dont_use $::env(ECO_HOLD_CELLS)
    }

    # Only new and resized cells move in legalization
    set locked {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            continue
        }
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$round.rpt

    set changed 0
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $before $name] || [dict get $before $name] ne [[$inst getMaster] getName]} {
            incr changed
        }
    }
    puts "ECO round $round: [expr {[llength [$block getInsts]] - [dict size $before]}] cells added, $changed new or resized"

    set violations [eco_route "round_$round"]
    orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
    eco_extract "round_$round"
}

# ----------------------------------------------------------------------------
# Final figures
# ----------------------------------------------------------------------------
# Fillers follow in the flow's own step, on the database written above.

eco_report final
report_clock_latency -include_internal_latency

if {$violations > 0} {
    puts "ERROR: the route left $violations violations"
    exit 1
}
if {![design_is_routed]} {
    puts "ERROR: the route left unrouted nets"
    exit 1
}
