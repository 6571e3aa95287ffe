# Procedures of the release 1.3 ECO steps

# Nets that carry the same signal as a net, through buffers
proc rpe_buffered_copies {net {patterns sg13g2_buf_*}} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set instance [$iterm getInst]
            set buffer 0
            foreach pattern $patterns {
                if {[string match $pattern [[$instance getMaster] getName]]} {
                    set buffer 1
                }
            }
            if {$buffer && [$iterm isInputSignal]} {
                set output [[$instance getFirstOutput] getNet]
                if {$output ne "NULL"} {
                    lappend copies $output
                }
            }
        }
    }
    return $copies
}

proc rpe_load_count {net} {
    set count 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr count
        }
    }
    return $count
}

proc rpe_driver_xy {net} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL"} {
        lassign [$driver getAvgXY] found x y
        return [list $x $y]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    error "ECO: net [$net getName] has no driver"
}

# Choose the copy of a net with a pin nearest a point and room for one more load
# Only copies that released buffers drive are taken, so that no new gate can feed itself.
# Released nets keep their fanout of at most eight, and a copy is taken only with at most six
# loads, since the router may add an antenna diode to it. Distance is counted to the copy's
# nearest pin, so that a net whose driver is near but whose loads are spread is not taken. When
# no copy has room, the nearest is returned, and the fanout split after placement buffers it.
proc rpe_nearest_copy {net x y} {
    set best ""
    set best_full ""
    foreach copy [rpe_buffered_copies $net] {
        set driver [$copy getFirstOutput]
        if {$copy ne $net && ($driver eq "NULL" || ![dict exists $::released [[$driver getInst] getName]])} {
            continue
        }
        set distance ""
        foreach iterm [$copy getITerms] {
            lassign [$iterm getAvgXY] found pin_x pin_y
            if {$found} {
                set reach [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
                if {$distance eq "" || $reach < $distance} {
                    set distance $reach
                }
            }
        }
        if {$distance eq ""} {
            lassign [rpe_driver_xy $copy] pin_x pin_y
            set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
        }
        if {$best_full eq "" || $distance < [lindex $best_full 1]} {
            set best_full [list $copy $distance]
        }
        if {[rpe_load_count $copy] <= 6 && ($best eq "" || $distance < [lindex $best 1])} {
            set best [list $copy $distance]
        }
    }
    return [lindex [expr {$best ne "" ? $best : $best_full}] 0]
}


# Place a new cell at a point inside the core, for legalization to settle
proc rpe_place_at {instance x y} {
    set core [[ord::get_db_block] getCoreArea]
    set master [$instance getMaster]
    $instance setLocation [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}] \
        [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
    $instance setPlacementStatus PLACED
}

# Place each new cell at the mean of the cells that it connects to
# The released cells stay where they are, and the new ones settle between them.
proc rpe_neighbour_mean {instance} {
    set sum_x 0.0
    set sum_y 0.0
    set count 0
    foreach iterm [$instance getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [llength [$net getITerms]] > 12} {
            continue
        }
        foreach other [$net getITerms] {
            set neighbour [$other getInst]
            if {$neighbour ne $instance && [$neighbour getPlacementStatus] ne "NONE"} {
                lassign [$neighbour getLocation] x y
                set sum_x [expr {$sum_x + $x}]
                set sum_y [expr {$sum_y + $y}]
                incr count
            }
        }
    }
    return [list $count $sum_x $sum_y]
}

# Legalize the new and resized cells alone
# Every released cell of its released size is locked, so that no path that sign-off timed moves.
proc rpe_legalize_new {} {
    set locked {}
    foreach instance [[ord::get_db_block] getInsts] {
        set name [$instance getName]
        if {[dict exists $::released $name] && [dict get $::released $name] eq [[$instance getMaster] getName] &&
            [$instance getPlacementStatus] eq "PLACED"} {
            $instance setPlacementStatus LOCKED
            lappend locked $instance
        }
    }
    log_cmd detailed_placement
    foreach instance $locked {
        $instance setPlacementStatus PLACED
    }
    check_placement -verbose
}

# Find a net of the released database by its netlist name, whose brackets the database escapes
proc rpe_find_net {name} {
    set block [ord::get_db_block]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        set net [$block findNet [string map {[ \\[ ] \\]} $name]]
    }
    if {$net eq "NULL"} {
        error "ECO: the released database has no net $name"
    }
    return $net
}

proc rpe_find_inst {name} {
    set block [ord::get_db_block]
    set instance [$block findInst $name]
    if {$instance eq "NULL"} {
        set instance [$block findInst [string map {[ \\[ ] \\]} $name]]
    }
    if {$instance eq "NULL"} {
        error "ECO: the released database has no cell $name"
    }
    return $instance
}

# Record the masters of the released cells
proc rpe_record_released {} {
    set ::released [dict create]
    foreach instance [[ord::get_db_block] getInsts] {
        dict set ::released [$instance getName] [[$instance getMaster] getName]
    }
}

# Count the cells that an ECO step added and the released cells that it resized
proc rpe_report_changes {label} {
    set added 0
    set resized {}
    foreach instance [[ord::get_db_block] getInsts] {
        set name [$instance getName]
        if {![dict exists $::released $name]} {
            incr added
        } elseif {[dict get $::released $name] ne [[$instance getMaster] getName]} {
            lappend resized $name
        }
    }
    puts "$label: $added cells added, [llength $resized] released cells resized"
    foreach name $resized {
        puts "$label: resized [dict get $::released $name] $name to [[[[ord::get_db_block] findInst $name] getMaster] getName]"
    }
}
