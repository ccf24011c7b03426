# ============================================================================
# cts_repair.tcl  Top clock trunks, balancing and timing repair
# ============================================================================

set block    [ord::get_db_block]
set port_net [$block findNet clk_core]
set south_y  4.32
set north_y  144.18

foreach name $::tile_clock_pins {
    [[$block findInst $name] findITerm clk_core] connect $port_net
}
foreach name [concat $::south_clock_pins $::north_clock_pins] {
    [[$block findInst $name] findITerm CLK] connect $port_net
}
estimate_parasitics -placement

proc tile_clock_x {lanes} {
    set sum 0.0
    foreach lane $lanes {
        set box [[[[ord::get_db_block] findInst "lane\\\[$lane\\\].tile"] findITerm clk_core] getBBox]
        set sum [expr {$sum + ([$box xMin] + [$box xMax]) / 2.0}]
    }
    return [ord::dbu_to_microns [expr {round($sum / [llength $lanes])}]]
}

# Nominal mean arrival; the late arrival carries the 5% derate
proc mean_arrival {pins} {
    set sum 0.0
    foreach pin $pins {
        set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$sum / [llength $pins] / 1.05}]
}

# Clock pins of one strip by nearest tile, each lane's in order of x
proc strip_groups {names} {
    set groups [dict create]
    foreach name $names {
        set location [[[ord::get_db_block] findInst $name] getLocation]
        set x [ord::dbu_to_microns [lindex $location 0]]
        set y [ord::dbu_to_microns [lindex $location 1]]
        set nearest 0
        for {set lane 1} {$lane < 8} {incr lane} {
            if {abs($x - [tile_clock_x $lane]) < abs($x - [tile_clock_x $nearest])} {
                set nearest $lane
            }
        }
        dict lappend groups $nearest [list $x $y $name]
    }
    dict for {lane pins} $groups {
        dict set groups $lane [lsort -real -index 0 $pins]
    }
    return $groups
}

# Leaves of one lane on a strip. Each drives at most leaf_size registers and
# sits at their centre. Two leaves a lane drove up to 131 registers over
# 40 um, with 287 ps of slew at the far pins and 95 ps of wire delay.
set ::leaf_size 20
proc strip_leaves {strip lane groups {first 0}} {
    set leaves {}
    if {![dict exists $groups $lane]} {
        return $leaves
    }
    set pins  [dict get $groups $lane]
    set count [expr {int(ceil([llength $pins] / double($::leaf_size)))}]
    set size  [expr {int(ceil([llength $pins] / double($count)))}]
    for {set index 0} {$index < $count} {incr index} {
        set part  [expr {$first + $index}]
        set chunk [lrange $pins [expr {$index * $size}] [expr {($index + 1) * $size - 1}]]
        set x 0.0
        set y 0.0
        set loads {}
        foreach pin $chunk {
            lassign $pin px py name
            set x [expr {$x + $px / [llength $chunk]}]
            set y [expr {$y + $py / [llength $chunk]}]
            lappend loads [get_pins $name/CLK]
        }
        insert_buffer -net clk_core -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_L \
            -location [list $x $y] -buffer_name ${strip}_clock_${lane}_${part}_ -net_name ${strip}_clock_${lane}_$part
        lappend leaves [get_pins ${strip}_clock_${lane}_${part}_*/A]
    }
    return $leaves
}

# Pairs, quads and the root of an eight-lane trunk over the given lane inputs
proc trunk {strip inputs y} {
    foreach {name lanes} {pair_0 {0 1} pair_1 {2 3} pair_2 {4 5} pair_3 {6 7}} {
        set loads {}
        foreach lane $lanes {
            lappend loads [dict get $inputs $lane]
        }
        insert_buffer -net clk_core -load_pins $loads -buffer_cell BUFx12f_ASAP7_75t_L \
            -location [list [tile_clock_x $lanes] $y] -buffer_name ${strip}_clock_${name}_ -net_name ${strip}_clock_$name
    }
    foreach {name pairs lanes} {west {pair_0 pair_1} {0 1 2 3} east {pair_2 pair_3} {4 5 6 7}} {
        set loads {}
        foreach pair $pairs {
            lappend loads [get_pins ${strip}_clock_${pair}_*/A]
        }
        insert_buffer -net clk_core -load_pins $loads -buffer_cell BUFx16f_ASAP7_75t_L \
            -location [list [tile_clock_x $lanes] $y] -buffer_name ${strip}_clock_${name}_ -net_name ${strip}_clock_$name
    }
    insert_buffer -net clk_core -load_pins [get_pins "${strip}_clock_west_*/A ${strip}_clock_east_*/A"] \
        -buffer_cell BUFx16f_ASAP7_75t_L -location [list [tile_clock_x {0 1 2 3 4 5 6 7}] $y] \
        -buffer_name ${strip}_clock_root_ -net_name ${strip}_clock_trunk
    return [get_pins ${strip}_clock_root_*/A]
}

set port_box [[$block findBTerm clk_core] getBBox]
set port_x   [ord::dbu_to_microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

# ----------------------------------------------------------------------------
# South trunk
# ----------------------------------------------------------------------------
# One tap under each tile pin drives the pin and, behind a delay chain that
# stands for the tile's own latency, the leaves of the lane's south registers.
set adc_names   {}
set other_names {}
foreach name $::south_clock_pins {
    if {[string match *adc_word* $name]} {
        lappend adc_names $name
    } else {
        lappend other_names $name
    }
}
set adc_groups   [strip_groups $adc_names]
set other_groups [strip_groups $other_names]
set adc_leaves   [dict create]
set taps [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
    set leaves [strip_leaves south $lane $adc_groups]
    dict set adc_leaves $lane $leaves
    set leaves [concat $leaves [strip_leaves south $lane $other_groups [llength $leaves]]]
    insert_buffer -net clk_core -load_pins $leaves -buffer_cell BUFx8_ASAP7_75t_L \
        -location [list [tile_clock_x $lane] $south_y] -buffer_name south_delay_${lane}_0_
    insert_buffer -net clk_core -load_pins [list [get_pins "lane\[$lane\].tile/clk_core"] [get_pins south_delay_${lane}_0_*/A]] \
        -buffer_cell BUFx12f_ASAP7_75t_L -location [list [tile_clock_x $lane] $south_y] \
        -buffer_name tile_clock_tap_${lane}_ -net_name tile_clock_$lane
    dict set taps $lane [get_pins tile_clock_tap_${lane}_*/A]
}
set south_input [trunk south $taps $south_y]

# ----------------------------------------------------------------------------
# North trunk
# ----------------------------------------------------------------------------
# Fed over the tiles from a riser beside the clock pin
set north_groups [strip_groups $::north_clock_pins]
set lanes [dict create]
for {set lane 0} {$lane < 8} {incr lane} {
    set leaves [strip_leaves north $lane $north_groups]
    insert_buffer -net clk_core -load_pins $leaves -buffer_cell BUFx12f_ASAP7_75t_L \
        -location [list [tile_clock_x $lane] $north_y] -buffer_name north_clock_lane_${lane}_
    dict set lanes $lane [get_pins north_clock_lane_${lane}_*/A]
}
set north_root [trunk north $lanes $north_y]
insert_buffer -net clk_core -load_pins $north_root -buffer_cell BUFx16f_ASAP7_75t_L \
    -location [list $port_x $south_y] -buffer_name north_clock_riser_ -net_name north_clock_riser
set north_input [get_pins north_clock_riser_*/A]

# ----------------------------------------------------------------------------
# Trunk wiring rule
# ----------------------------------------------------------------------------
# The trunks take the tree builder's rule of the clk_core root net, as its
# own trunk nets do.
set trunk_rule [$port_net getNonDefaultRule]
if {$trunk_rule eq "NULL" || $trunk_rule eq ""} {
    error "clk_core has no non-default rule to give the trunks"
}
set ruled 0
foreach net [$block getNets] {
    if {[regexp {^(south|north|tile)_clock_} [$net getName]]} {
        $net setNonDefaultRule $trunk_rule
        incr ruled
    }
}
puts "Trunk nets on [$trunk_rule getName]: $ruled"

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------
# Port budgets count from the mean clock arrival at the registers, which
# exists only once the tree is built, so the constraints are read again.
set ::clock_tree_built 1
source $::env(REPAIR_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Balancing
# ----------------------------------------------------------------------------
# The tile view's clock tree paths give its registers' latency behind the
# pin. The south chain, the trunk or the register tree of the west column and
# the monitors, and the north riser each take delay until their registers sit within 10 ps
# of the tiles' registers.
set view [open $::env(MIDGE_TILE_SLOW)]
set text [read $view]
close $view
set paths [regexp -all -inline {timing_type : (?:min|max)_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text]
if {[llength $paths] != 4} {
    error "tile view $::env(MIDGE_TILE_SLOW): expected a min and a max clock tree path on clk_core"
}
set tile_latency [expr {([lindex $paths 1] + [lindex $paths 3]) / 2.0}]

set tile_pins {}
for {set lane 0} {$lane < 8} {incr lane} {
    lappend tile_pins [get_pins "lane\[$lane\].tile/clk_core"]
}
set south_pins {}
foreach name $::south_clock_pins {
    lappend south_pins [get_pins $name/CLK]
}
set north_pins {}
foreach name $::north_clock_pins {
    lappend north_pins [get_pins $name/CLK]
}
set strip_names [dict create]
foreach name [concat $::south_clock_pins $::north_clock_pins] {
    dict set strip_names [get_full_name [get_cells -of_objects [get_pins $name/CLK]]] 1
}
set west_pins {}
foreach pin [all_registers -clock_pins -clock clk_core] {
    if {![dict exists $strip_names [get_full_name [get_cells -of_objects $pin]]]} {
        lappend west_pins $pin
    }
}
puts [format "Balancing: tile latency %.1f ps, %d south, %d north and %d west registers" \
    $tile_latency [llength $south_pins] [llength $north_pins] [llength $west_pins]]

# South chain after each tap
set stages 1
set offset [expr {[mean_arrival $south_pins] - [mean_arrival $tile_pins] - $tile_latency}]
while {$stages < 20 && $offset < -10.0} {
    for {set lane 0} {$lane < 8} {incr lane} {
        insert_buffer -net clk_core -load_pins [get_pins south_delay_${lane}_[expr {$stages - 1}]_*/A] \
            -buffer_cell BUFx4_ASAP7_75t_L -location [list [tile_clock_x $lane] $south_y] \
            -buffer_name south_delay_${lane}_${stages}_
    }
    incr stages
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $south_pins] - [mean_arrival $tile_pins] - $tile_latency}]
}
puts [format "South chain of %d: offset %+.1f ps" $stages $offset]

# ADC input registers
# Their hold check counts from the mean clock arrival at the registers with
# no outside delay, and the ADC registers capture on the south trunk while
# that mean lies on the north one, so the 5% derates find no shared clock
# path and each bit lacked 28 to 36 ps at FF. Their leaves therefore skip
# the last stages of the lane's chain and clock these registers ahead of the
# mean, within the port register skew, while the tile's adc_data pins keep
# their hold against the earlier launch.
set adc_early_stages 2
if {$adc_early_stages > 0} {
    for {set lane 0} {$lane < 8} {incr lane} {
        set feed [[ord::get_db_block] findInst [get_full_name [lindex [get_cells south_delay_${lane}_${adc_early_stages}_*] 0]]]
        $feed swapMaster [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
        set net [[$feed findITerm Y] getNet]
        foreach pin [dict get $adc_leaves $lane] {
            set iterm [lindex [sta::sta_to_db_pin $pin] 0]
            $iterm disconnect
            $iterm connect $net
        }
    }
    estimate_parasitics -placement
}
set adc_pins {}
set other_pins {}
foreach name $adc_names {
    lappend adc_pins [get_pins $name/CLK]
}
foreach name $other_names {
    lappend other_pins [get_pins $name/CLK]
}
puts [format "ADC registers %d stages early: %+.1f ps against the tiles, other south registers %+.1f ps" \
    $adc_early_stages [expr {[mean_arrival $adc_pins] - [mean_arrival $tile_pins] - $tile_latency}] \
    [expr {[mean_arrival $other_pins] - [mean_arrival $tile_pins] - $tile_latency}]]

# Trunk against the west column's register tree
set offset [expr {[mean_arrival $tile_pins] + $tile_latency - [mean_arrival $west_pins]}]
for {set step 0} {$step < 20 && abs($offset) > 10.0} {incr step} {
    if {$offset < 0} {
        insert_buffer -net clk_core -load_pins $south_input -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list $port_x $south_y] -buffer_name south_clock_delay_${step}_
        set south_input [get_pins south_clock_delay_${step}_*/A]
    } else {
        set loads {}
        foreach pin [get_pins -of_objects [get_nets clk_core] -filter "direction==input"] {
            if {[get_full_name $pin] ni [list [get_full_name $south_input] [get_full_name $north_input]]} {
                lappend loads $pin
            }
        }
        insert_buffer -net clk_core -load_pins $loads -buffer_cell BUFx4_ASAP7_75t_L \
            -location [list $port_x $south_y] -buffer_name register_clock_delay_${step}_
    }
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $tile_pins] + $tile_latency - [mean_arrival $west_pins]}]
}
puts [format "Trunk against the west column: offset %+.1f ps" $offset]

# North riser
# The north registers capture the tiles' decisions and errors, and their
# trunk crosses the die, so its routed wires add more delay than the tiles'
# taps get. Left 10 ps after the tiles, the north registers took 550 hold
# buffers at global route. They are held 25 to 35 ps ahead of the tiles'
# registers, which costs the dec_data outputs as much of their 55 ps of
# hold slack at FF.
set offset [expr {[mean_arrival $north_pins] - [mean_arrival $tile_pins] - $tile_latency}]
for {set step 0} {$step < 20 && $offset < -35.0} {incr step} {
    insert_buffer -net clk_core -load_pins $north_input -buffer_cell BUFx4_ASAP7_75t_L \
        -location [list $port_x $south_y] -buffer_name north_clock_delay_${step}_
    set north_input [get_pins north_clock_delay_${step}_*/A]
    estimate_parasitics -placement
    set offset [expr {[mean_arrival $north_pins] - [mean_arrival $tile_pins] - $tile_latency}]
}
puts [format "North riser: offset %+.1f ps" $offset]

foreach {name pins} [list tiles $tile_pins south $south_pins north $north_pins west $west_pins] {
    set times {}
    foreach pin $pins {
        lappend times [expr {[get_property $pin arrival_max_rise] / 1.05}]
    }
    set times [lsort -real $times]
    puts [format "Clock arrival %-6s %5d pins, %.1f to %.1f ps" $name [llength $times] [lindex $times 0] [lindex $times end]]
}
global_connect
source $::env(REPAIR_SDC)
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Timing repair
# ----------------------------------------------------------------------------
# Hold repair alone may use the delay cells of HOLD_CELLS, which the flow's
# don't-use list bars from every other step. One of them gives 38 to 45 ps at
# FF, where the smallest allowed buffer gives 11, and most hold misses here
# need 20 to 70 ps.
repair_timing_helper -setup
unset_dont_use $::env(HOLD_CELLS)
repair_timing_helper -hold -max_buffer_percent 50
set_dont_use $::env(HOLD_CELLS)
detailed_placement
check_placement -verbose
estimate_parasitics -placement

report_clock_latency -include_internal_latency
