# ============================================================================
# handoff_sdc.tcl  Stand-alone constraints of one mode and corner
# ============================================================================

# Reads HANDOFF_SDC, HANDOFF_DB, HANDOFF_SPEF, HANDOFF_LIBS, HANDOFF_CORNER
# and HANDOFF_OUT. Without HANDOFF_OUT the session only reads HANDOFF_SDC as
# it stands. Either way it ends with the worst slacks of the constraints that
# it read, so that a written file can be compared with its source.

# The SDC sets globals of its own, so the script keeps its variables in a
# namespace
namespace eval handoff_sdc {

    set source_sdc $::env(HANDOFF_SDC)
    set generate [info exists ::env(HANDOFF_OUT)]

    # ------------------------------------------------------------------------
    # Lines to rewrite
    # ------------------------------------------------------------------------

    # The text is read before the design, so that a form without a rewrite
    # stops the run at once. Any mention of the mean arrival, of the sign-off
    # file or of a clock variable outside the forms below stops it too,
    # because the written file would otherwise still depend on /opt/signoff
    # or count from a shifted origin.
    proc refuse {index line} {
        set place $::env(HANDOFF_SDC):[expr {$index + 1}]
        error "$place: no rewrite for this form: [string trim $line]"
    }

    set file [open $source_sdc]
    set text [read -nonewline $file]
    close $file
    set lines [split $text \n]

    set clock_line {^(\s*)set\s+(\w+)\s+\[at_mean_arrival\s+(\w+)\]\s*$}
    set clock_names {}
    foreach {match indent name clock} [regexp -all -inline -line $clock_line $text] {
        lappend clock_names $name
    }

    set number    {-?[0-9]+(?:\.[0-9]*)?}
    set clock_of  {}
    set number_of {}
    set edits     {}
    set sourced   0

    for {set index 0} {$generate && $index < [llength $lines]} {incr index} {
        set line [lindex $lines $index]

        # source /opt/signoff/sdc.tcl
        if {[regexp {^\s*source\s+/opt/signoff/sdc\.tcl\s*$} $line]} {
            dict set edits $index [list propagate]
            incr sourced
            continue
        }

        # set core [at_mean_arrival clk_core]
        if {[regexp $clock_line $line -> indent name clock]} {
            dict set clock_of $name $clock
            dict set edits $index [list clock "${indent}set $name {-clock $clock}"]
            continue
        }

        # set budget 470
        if {[regexp {^\s*(?:set|unset|lappend|append|incr|foreach)\s+(\w+)} $line -> name]} {
            if {$name in $clock_names} {
                refuse $index $line
            }
            dict unset number_of $name
            if {[regexp "^\\s*set\\s+$name\\s+($number)\\s*$" $line -> value]} {
                dict set number_of $name $value
            }
        }

        # set_input_delay {*}$core -max 380.0 [get_ports adc_data_*]
        set delay {^(\s*set_(input|output)_delay\s+\{\*\}\$(\w+)\s+-(?:max|min)\s+)(\S+)(\s+)([\[$].*)$}
        if {[regexp $delay $line -> head direction name value gap target] &&
            [dict exists $clock_of $name]} {
            set width [string length "$value$gap"]
            if {[regexp {^\$\{?(\w+)\}?$} $value -> variable] && [dict exists $number_of $variable]} {
                set value [dict get $number_of $variable]
            }
            if {![regexp "^$number$" $value] || [string index $target end] eq "\\"} {
                refuse $index $line
            }
            set line $target
            set clock [dict get $clock_of $name]
            dict set edits $index [list delay $head $direction $clock $value $width $target]
        }

        set signoff {at_mean_arrival|mean_clock_arrival|clock_arrival|/opt/signoff|-reference_pin}
        if {[regexp $signoff $line]} {
            refuse $index $line
        }
        foreach name $clock_names {
            if {[regexp [format {\$\{?%s\M} $name] $line]} {
                refuse $index $line
            }
        }
    }

    if {$generate && $sourced != 1} {
        error "$source_sdc sources /opt/signoff/sdc.tcl $sourced times, not once"
    }

    # ------------------------------------------------------------------------
    # Design and source constraints
    # ------------------------------------------------------------------------

    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
    read_db $::env(HANDOFF_DB)
    read_spef $::env(HANDOFF_SPEF)

    # The budgets are in ps, so the session must time in ps
    if {abs([sta::unit_scale time] / 1e-12 - 1.0) > 1e-6} {
        error "the Liberty of $::env(HANDOFF_CORNER) does not time in ps"
    }

    # The source is read with the tree built, so that its budgets take the
    # reference register
    if {$generate} {
        set ::clock_tree_built 1
    }
    read_sdc $source_sdc
    if {!$generate && [info commands ::clock_arrival::measure] ne ""} {
        error "$source_sdc still sources /opt/signoff/sdc.tcl"
    }

    # ------------------------------------------------------------------------
    # Mean clock arrival
    # ------------------------------------------------------------------------

    # The source's budgets count from the clock arrival at the register
    # nearest the mean, which the timer takes early or late by the side of
    # the check. The written figures take that register's early and late
    # arrival, so that the ports are timed as at sign-off.
    set means {}
    set early {}
    set late {}
    foreach clock [lsort -unique [dict values $clock_of]] {
        set mean [format %.1f [::mean_clock_arrival $clock]]
        if {$mean == 0.0} {
            error "$clock has no mean arrival: no propagated clock tree in $::env(HANDOFF_DB)"
        }
        set chosen [array names ::clock_arrival::chosen "$clock,*"]
        if {[llength $chosen] != 1} {
            error "$clock: expected one reference register, found [llength $chosen]"
        }
        set pin $::clock_arrival::chosen([lindex $chosen 0])
        dict set means $clock $mean
        dict set early $clock [format %.1f [get_property $pin arrival_min_rise]]
        dict set late $clock [format %.1f [get_property $pin arrival_max_rise]]
        puts [format "Mean arrival %-9s %7.1f ps, reference %s early %.1f late %.1f ps, %s corner" \
            $clock $mean [get_full_name $pin] [dict get $early $clock] [dict get $late $clock] $::env(HANDOFF_CORNER)]
    }

    # ------------------------------------------------------------------------
    # Stand-alone file
    # ------------------------------------------------------------------------

    if {$generate} {
        set output {}
        lappend output "# Generated by flow/common/handoff_sdc.tcl from $source_sdc,\
                        $::env(HANDOFF_DB) and $::env(HANDOFF_SPEF); do not edit"
        lappend output "#"
        lappend output "# Port delays count from the clock edge at the clock pin. The source counts"
        lappend output "# them from the clock arrival at the register nearest the mean arrival at"
        lappend output "# the registers, which on this layout, with this SPEF, at the"
        lappend output "# $::env(HANDOFF_CORNER) corner is (ps):"
        lappend output "#   clock       mean   early    late"
        dict for {clock mean} $means {
            lappend output [format "#   %-9s %7.1f %7.1f %7.1f" $clock $mean [dict get $early $clock] [dict get $late $clock]]
        }
        lappend output "# An input delay is the source's plus the late arrival for -max and the"
        lappend output "# early one for -min. An output delay is the source's less the late"
        lappend output "# arrival for -max and the early one for -min, as the timer reads a"
        lappend output "# reference register. The clock network latency of the layout is"
        lappend output "# propagated (set_propagated_clock below)."
        lappend output ""

        for {set index 0} {$index < [llength $lines]} {incr index} {
            if {![dict exists $edits $index]} {
                lappend output [lindex $lines $index]
                continue
            }
            set edit [dict get $edits $index]
            switch [lindex $edit 0] {
                propagate {
                    lappend output "# Clock network latency of the layout"
                    lappend output "set_propagated_clock \[all_clocks\]"
                }
                clock {
                    lappend output [lindex $edit 1]
                }
                delay {
                    lassign $edit kind head direction clock value width target
                    set side [expr {[string match *-max* $head] ? "max" : "min"}]
                    switch $direction,$side {
                        input,max  { set shift [dict get $late $clock] }
                        input,min  { set shift [dict get $early $clock] }
                        output,max { set shift [expr {-[dict get $late $clock]}] }
                        output,min { set shift [expr {-[dict get $early $clock]}] }
                    }
                    set figure [format %.1f [expr {$value + $shift}]]
                    if {[string length $figure] >= $width} {
                        append figure " "
                    }
                    lappend output [format "%s%-*s%s" $head $width $figure $target]
                }
            }
        }

        set file [open $::env(HANDOFF_OUT) w]
        puts $file [join $output \n]
        close $file
        set summary {}
        dict for {clock mean} $means {
            lappend summary "$clock $mean ps"
        }
        puts "Wrote $::env(HANDOFF_OUT), mean arrival [join $summary {, }]"
    }

    # ------------------------------------------------------------------------
    # Worst slacks
    # ------------------------------------------------------------------------

    set groups [list inputs  [list -from [all_inputs -no_clocks]] \
                     outputs [list -to [all_outputs]] \
                     all     {}]
    foreach {check delay} {setup max hold min} {
        foreach {group filter} $groups {
            set worst {}
            foreach end [find_timing_paths -path_delay $delay {*}$filter -group_path_count 1] {
                set slack [get_property $end slack]
                if {$worst eq {} || $slack < $worst} {
                    set worst $slack
                }
            }
            if {$worst ne {}} {
                set worst [format %.1f $worst]
            }
            puts [format "Worst slack %-5s %-7s %8s ps" $check $group $worst]
        }
    }
}
