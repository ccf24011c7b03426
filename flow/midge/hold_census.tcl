# ============================================================================
# hold_census.tcl  Top hold buffers by place and path class
# ============================================================================

# Reads CENSUS_DB, CENSUS_SPEF, CENSUS_LIBS (fast corner, tile view
# included) and CENSUS_SDC. Reports each hold buffer's strip and the class
# of the path it serves, and for each class the delay that one bit needs at
# FF with the hold buffers taken out of its path.
foreach lib $::env(CENSUS_LIBS) {
    read_liberty $lib
}
read_db $::env(CENSUS_DB)

# A database before routing is timed on placement parasitics, with clock
# wires on M5 as the tree was built. The constraints come after the
# parasitics, since they take the mean clock arrival when read.
if {$::env(CENSUS_SPEF) ne ""} {
    read_spef $::env(CENSUS_SPEF)
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set ::clock_tree_built 1
source $::env(CENSUS_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]

# ----------------------------------------------------------------------------
# Strips
# ----------------------------------------------------------------------------

set tiles {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend tiles [list [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
                           [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    }
}
set tiles [lsort -real -index 0 $tiles]
set tile_west   [lindex $tiles 0 0]
set tile_bottom [lindex $tiles 0 1]
set tile_top    [lindex $tiles 0 3]

proc region {inst} {
    lassign [$inst getLocation] x y
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$x < $::tile_west - 2.16} {
        return west
    }
    if {$y < $::tile_bottom} {
        return south
    }
    if {$y > $::tile_top} {
        return north
    }
    return channel
}

# ----------------------------------------------------------------------------
# Hold buffer chains
# ----------------------------------------------------------------------------

proc is_hold {inst} {
    return [regexp {^hold[0-9]} [lindex [split [$inst getName] /] end]]
}

proc is_port_buffer {inst} {
    return [regexp {^input[0-9]+$} [$inst getName]]
}

proc net_driver {net} {
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            return [list port [$bterm getName]]
        }
    }
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [list pin $iterm]
        }
    }
    return {}
}

# First driver upstream of a hold buffer that is not one
proc source_of {inst} {
    set guard 0
    while {[incr guard] < 100} {
        set net [[$inst findITerm A] getNet]
        set driver [net_driver $net]
        if {[lindex $driver 0] eq "pin" && ([is_hold [[lindex $driver 1] getInst]] || [is_port_buffer [[lindex $driver 1] getInst]])} {
            set inst [[lindex $driver 1] getInst]
            continue
        }
        return $driver
    }
    error "hold chain from [$inst getName] has no end"
}

# Loads downstream of a hold buffer, through further hold buffers
proc sinks_of {inst} {
    set found {}
    set queue [list $inst]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set net [[$current findITerm Y] getNet]
        foreach bterm [$net getBTerms] {
            lappend found [list port [$bterm getName]]
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[is_hold [$iterm getInst]] || [is_port_buffer [$iterm getInst]]} {
                lappend queue [$iterm getInst]
            } else {
                lappend found [list pin $iterm]
            }
        }
    }
    return $found
}

proc pin_label {item} {
    lassign $item kind object
    if {$kind eq "port"} {
        return $object
    }
    return "[[$object getInst] getName]/[[$object getMTerm] getName]"
}

proc path_class {source sinks} {
    lassign $source kind object
    set from_port [expr {$kind eq "port" ? $object : ""}]
    set from_tile [expr {$kind eq "pin" && [[[$object getInst] getMaster] isBlock]}]
    set to_scan 0
    set to_enable 0
    set to_port 0
    set to_tile 0
    foreach sink $sinks {
        lassign $sink kind object
        if {$kind eq "port"} {
            incr to_port
            if {[string match scan_out* $object]} {
                incr to_scan
            }
        } elseif {[[[$object getInst] getMaster] isBlock]} {
            incr to_tile
        } elseif {[[$object getMTerm] getName] eq "SE"} {
            incr to_enable
        } elseif {[[$object getMTerm] getName] eq "SI"} {
            incr to_scan
        }
    }
    if {$to_enable || $from_port in {scan_en test_mode}} {
        return scan_enable
    }
    if {$to_scan || [string match scan_* $from_port]} {
        return scan_chain
    }
    if {[string match adc_data_* $from_port]} {
        return adc_to_south
    }
    if {[string match mgmt_* $from_port] || [string match rst_* $from_port]} {
        return management
    }
    if {$from_tile} {
        set pin [[lindex $source 1] getMTerm]
        if {[string match phase_code* [$pin getName]]} {
            return tile_to_south
        }
        return tile_to_north
    }
    if {$to_tile} {
        return register_to_tile
    }
    if {$to_port} {
        return register_to_port
    }
    return register_to_register
}

set classes {adc_to_south tile_to_south tile_to_north register_to_tile register_to_port scan_enable scan_chain management register_to_register}
set regions {south north west channel}
foreach class $classes {
    foreach region [concat $regions total] {
        dict set count $class $region 0
    }
    dict set endpoints $class {}
}
set masters [dict create]
set total 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    incr total
    set class [path_class [source_of $inst] [sinks_of $inst]]
    foreach key [list [region $inst] total] {
        dict set count $class $key [expr {[dict get $count $class $key] + 1}]
    }
    dict incr masters [[$inst getMaster] getName]
    foreach sink [sinks_of $inst] {
        if {[lindex $sink 0] eq "pin"} {
            dict lappend endpoints $class [pin_label $sink]
        }
    }
}

puts "HOLD buffers $total"
puts [format "HOLD %-22s %7s %7s %7s %7s %7s" class south north west channel total]
foreach class $classes {
    set row {}
    foreach region [concat $regions total] {
        lappend row [dict get $count $class $region]
    }
    puts [format "HOLD %-22s %7d %7d %7d %7d %7d" $class {*}$row]
}
dict for {master number} $masters {
    puts [format "HOLD cell %-24s %6d" $master $number]
}

# ----------------------------------------------------------------------------
# Need per bit at FF
# ----------------------------------------------------------------------------
# A bit's need is the hold delay that its hold buffers give, less the slack
# that is left over them: the delay that the path would lack without them.

proc path_hold_delay {path} {
    set delay 0.0
    set previous {}
    foreach point [get_property $path points] {
        set pin [get_property $point pin]
        if {$previous ne "" && [regexp {(^|/)hold[0-9][^/]*/Y$} [get_full_name $pin]]} {
            set delay [expr {$delay + [get_property $point arrival] - $previous}]
        }
        set previous [get_property $point arrival]
    }
    return $delay
}

foreach class $classes {
    set pins [lsort -unique [dict get $endpoints $class]]
    if {![llength $pins]} {
        continue
    }
    set needs {}
    set worst_pin ""
    set worst -1e9
    foreach name $pins {
        set path [find_timing_paths -path_delay min -to [get_pins $name] -group_path_count 1]
        if {![llength $path]} {
            continue
        }
        set need [expr {[path_hold_delay $path] - [get_property $path slack]}]
        lappend needs $need
        if {$need > $worst} {
            set worst $need
            set worst_pin $name
        }
    }
    if {![llength $needs]} {
        puts [format "NEED %-22s no timed register endpoint" $class]
        continue
    }
    set needs [lsort -real $needs]
    set middle [lindex $needs [expr {[llength $needs] / 2}]]
    puts [format "NEED %-22s %5d endpoints, median %6.1f ps, largest %6.1f ps at %s" \
        $class [llength $needs] $middle $worst $worst_pin]
    report_checks -path_delay min -to [get_pins $worst_pin] -format full_clock_expanded -digits 1
}

# ----------------------------------------------------------------------------
# Clock arrival against the mean
# ----------------------------------------------------------------------------
# Midway between early and late at each register, as the port budgets count

lassign [::clock_arrival::measure clk_core] name pins means
set corner [lindex [dict keys $means] 0]
set mean [expr {[dict get $means $corner] * 1e12}]
puts [format "ARRIVAL mean %.1f ps" $mean]
set groups [dict create]
dict for {pin corners} $pins {
    set inst [[lindex [sta::sta_to_db_pin $pin] 0] getInst]
    set name [$inst getName]
    if {[string match *adc_word* $name]} {
        set group adc
    } elseif {[string match *phase_code* $name]} {
        set group phase
    } else {
        set group [region $inst]
    }
    dict lappend groups $group [expr {[dict get $corners $corner] * 1e12 - $mean}]
}
dict for {group offsets} $groups {
    set offsets [lsort -real $offsets]
    set sum 0.0
    foreach offset $offsets {
        set sum [expr {$sum + $offset}]
    }
    puts [format "ARRIVAL %-8s %5d registers, %+6.1f to %+6.1f ps from the mean, average %+6.1f" \
        $group [llength $offsets] [lindex $offsets 0] [lindex $offsets end] [expr {$sum / [llength $offsets]}]]
}
