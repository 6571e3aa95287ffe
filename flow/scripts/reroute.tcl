# Incremental routing of changed nets

# Record each net's pins and their places
proc rpe_net_signature {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        set instance [$iterm getInst]
        lappend pins "[$instance getName]/[[$iterm getMTerm] getName] [$instance getLocation] [$instance getOrient]"
    }
    foreach bterm [$net getBTerms] {
        lappend pins [$bterm getName]
    }
    return [lsort $pins]
}

proc rpe_net_pins {} {
    set pins_of [dict create]
    foreach net [[ord::get_db_block] getNets] {
        if {![$net isSpecial]} {
            dict set pins_of [$net getName] [rpe_net_signature $net]
        }
    }
    return $pins_of
}

# Route again every net whose pins changed or moved, then repair antennas and fill
# The caller starts incremental global routing before its edits.
proc rpe_route_changed {pins_before report_stem} {
    set rerouted 0
    foreach net [[ord::get_db_block] getNets] {
        set name [$net getName]
        if {[$net isSpecial]} {
            continue
        }
        if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [rpe_net_signature $net]} {
            continue
        }
        if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
        }
        incr rerouted
    }
    puts "ECO: $rerouted nets to route again"
    log_cmd global_route -end_incremental

    set route_arguments [list -output_drc $::env(REPORTS_DIR)/${report_stem}_route_drc.rpt -verbose 1]
    log_cmd detailed_route {*}$route_arguments
    for {set round 1} {$round <= 5 && [check_antennas]} {incr round} {
        repair_antennas
        log_cmd detailed_route {*}$route_arguments
    }
    check_antennas -report_file $::env(REPORTS_DIR)/${report_stem}_antennas.log

    filler_placement $::env(FILL_CELLS)
    global_connect
    check_placement
    return $rerouted
}
