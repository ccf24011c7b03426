# ============================================================================
# compare_slacks.tcl  Worst port slacks of one constraint file
# ============================================================================

# Reads COMPARE_DB, COMPARE_SPEF, COMPARE_LIBS, COMPARE_SDC and COMPARE_KIND
# (flow or handoff). COMPARE_REPORT, where given, receives the worst path of
# each group. Prints the setup and hold slack through each port, then six
# lines 'Worst slack CHECK GROUP FIGURE ps' and COMPARE DONE, or stops with
# an error.

foreach name {COMPARE_DB COMPARE_SPEF COMPARE_LIBS COMPARE_SDC COMPARE_KIND} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
foreach file [concat $::env(COMPARE_DB) $::env(COMPARE_SPEF) $::env(COMPARE_LIBS) $::env(COMPARE_SDC)] {
    if {![file readable $file]} {
        error "$file is missing"
    }
}
set kind $::env(COMPARE_KIND)
if {$kind ni {flow handoff}} {
    error "COMPARE_KIND is $kind, not flow or handoff"
}

# ----------------------------------------------------------------------------
# Design
# ----------------------------------------------------------------------------

foreach lib $::env(COMPARE_LIBS) {
    read_liberty $lib
}
read_db $::env(COMPARE_DB)
read_spef $::env(COMPARE_SPEF)

if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
    error "the Liberty does not time in ps"
}

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------

# The flow's constraints are read as at sign-off, with the tree built, so
# that their budgets take the register nearest the mean arrival
if {$kind eq "flow"} {
    set ::clock_tree_built 1
}
read_sdc $::env(COMPARE_SDC)
set_propagated_clock [all_clocks]

if {$kind eq "handoff" && [info commands ::clock_arrival::measure] ne ""} {
    error "$::env(COMPARE_SDC) sources /opt/signoff/sdc.tcl"
}
if {$kind eq "flow"} {
    foreach key [lsort [array names ::clock_arrival::chosen]] {
        set pin $::clock_arrival::chosen($key)
        puts [format "Reference %-9s %s early %.2f late %.2f ps" [lindex [split $key ,] 0] \
            [get_full_name $pin] [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    }
}

# ----------------------------------------------------------------------------
# Worst slacks
# ----------------------------------------------------------------------------

set groups [list inputs  [list -from [all_inputs -no_clocks]] \
                 outputs [list -to [all_outputs]] \
                 all     {}]

if {[info exists ::env(COMPARE_REPORT)] && $::env(COMPARE_REPORT) ne ""} {
    set report $::env(COMPARE_REPORT)
    file delete $report
    foreach {check delay} {setup max hold min} {
        foreach {group filter} $groups {
            report_checks -path_delay $delay {*}$filter -format full_clock_expanded \
                -fields {input_pin slew cap} -digits 2 >> $report
        }
    }
}

# Slack through each port
proc port_slack {port side} {
    set slack [get_property $port slack_$side]

    # A port without a constrained path reads as none
    if {$slack eq {} || abs($slack) > 1e20} {
        return none
    }
    return [format %.2f $slack]
}

foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    puts [format "Port slack %s %s %s" [get_full_name $port] [port_slack $port max] [port_slack $port min]]
}

foreach {check delay} {setup max hold min} {
    foreach {group filter} $groups {
        set worst {}
        set start {}
        set end {}
        foreach path [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1] {
            set slack [get_property $path slack]
            if {$worst eq {} || $slack < $worst} {
                set worst $slack
                set start [get_full_name [get_property $path startpoint]]
                set end [get_full_name [get_property $path endpoint]]
            }
        }
        if {$worst eq {}} {
            error "no $check path in group $group"
        }
        puts [format "Worst slack %-5s %-7s %9.2f ps  %s -> %s" $check $group $worst $start $end]
    }
}

puts "COMPARE DONE"
