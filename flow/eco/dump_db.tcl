# ============================================================================
# dump_db.tcl  Connectivity of a database for the ECO cut
# ============================================================================

read_db $::env(DUMP_DB)
set block [ord::get_db_block]
set out [open $::env(DUMP_OUT) w]

foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        set line [list M [$master getName] [$master getType]]
        foreach mterm [$master getMTerms] {
            lappend line "[$mterm getName]:[$mterm getIoType]:[$mterm getSigType]"
        }
        puts $out [join $line \t]
    }
}

foreach bterm [$block getBTerms] {
    puts $out [join [list B [$bterm getName] [[$bterm getNet] getName] [$bterm getIoType]] \t]
}

foreach inst [$block getInsts] {
    set location [$inst getLocation]
    set line [list I [$inst getName] [[$inst getMaster] getName] [$inst getPlacementStatus] \
                  [lindex $location 0] [lindex $location 1]]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            lappend line "[[$iterm getMTerm] getName]=[$net getName]"
        }
    }
    puts $out [join $line \t]
}
close $out
