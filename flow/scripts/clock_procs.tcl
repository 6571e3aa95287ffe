# Clock tree procedures

# Delay cells for padding, with their delay at the slow corner
# Each figure was measured ahead of a leaf buffer on the tree as built. A cell is chosen only
# where its whole delay fits under the latest register's arrival.
set ::clock_pad_cells {
    sg13g2_dlygate4sd3_1 0.61
    sg13g2_dlygate4sd2_1 0.30
    sg13g2_dlygate4sd1_1 0.215
    sg13g2_buf_2         0.10
}

# Find the cells that drive clock nets
proc clock_drivers {} {
    set drivers {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net getSigType] ne "CLOCK"} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set instance [$driver getInst]
        if {[regexp {^sg13g2_(buf|dlygate)} [[$instance getMaster] getName]]} {
            lappend drivers $instance
        }
    }
    return $drivers
}

# Give the worst slow-corner slew at the pins that a cell drives
proc output_slew {instance} {
    set worst 0.0
    foreach iterm [[[$instance getFirstOutput] getNet] getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        set slew [get_property $pin slew_max_rise]
        if {$slew > $worst} {
            set worst $slew
        }
    }
    return $worst
}

# Tell whether a clock cell drives a register
proc drives_register {instance} {
    foreach iterm [[[$instance getFirstOutput] getNet] getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
            [[[$iterm getInst] getMaster] getName] ne $::env(RPE_CLOCK_GATE)} {
            return 1
        }
    }
    return 0
}

# Find the chain of clock cells above a register
proc clock_path {iterm} {
    set path {}
    while {[$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            break
        }
        set instance [$driver getInst]
        lappend path $instance
        set input ""
        foreach candidate [$instance getITerms] {
            if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" &&
                [[$candidate getNet] getSigType] eq "CLOCK"} {
                set input $candidate
            }
        }
        if {$input eq ""} {
            break
        }
        set iterm $input
    }
    return $path
}

# Choose the longest pad that fits in the room below the latest register
proc pad_cell {room {only ""}} {
    foreach {cell delay} $::clock_pad_cells {
        if {($only eq "" || $cell eq $only) && $delay <= $room - 0.01} {
            return $cell
        }
    }
    return ""
}

# Insert a pad ahead of the given clock pins, at the first of them
proc insert_pad {cell iterms} {
    lassign [[lindex $iterms 0] getAvgXY] found x y
    set pins [lmap iterm $iterms {get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]}]
    set count [incr ::clock_pad_count]
    insert_buffer -load_pins $pins -buffer_cell $cell \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name ${::clock_pad_prefix}_$count -net_name ${::clock_pad_prefix}_net_$count
    [[lindex $iterms 0] getNet] setSigType CLOCK
}

# Pad the clock of each subtree whose registers are all early
# The subtrees are visited from the root down, so that one cell serves as many registers as
# possible. A subtree is padded only up to the latest register's arrival.
# With keep_srams set, no subtree that holds an SRAM is padded whole, so that no SRAM loses its
# lead on the registers that capture its read data.
proc pad_early_subtrees {clock window rounds update {keep_srams 0}} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set latest 0.0
        set registers {}
        set arrival_of [dict create]
        foreach pin [all_registers -clock [get_clocks $clock] -clock_pins] {
            set instance [sta::sta_to_db_inst [get_cells -of_objects $pin]]
            if {[[$instance getMaster] isBlock]} {
                continue
            }
            set time [get_property $pin arrival_max_rise]
            lappend registers [list $instance $time]
            dict set arrival_of [[$instance findITerm CLK] getId] $time
            set latest [expr {max($latest, $time)}]
        }
        set earliest_allowed [expr {$latest - $window}]

        # Mark the cells above an SRAM when its clock lead is to be kept
        set sram_above [dict create]
        if {$keep_srams} {
            foreach instance [[ord::get_db_block] getInsts] {
                if {[[$instance getMaster] isBlock]} {
                    foreach cell [clock_path [$instance findITerm A_CLK]] {
                        dict set sram_above [$cell getName] 1
                    }
                }
            }
        }

        # Collect each clock cell's earliest and latest register, depth and ancestors
        array unset early
        array unset late
        array unset depth
        array unset above
        array unset node
        foreach entry $registers {
            lassign $entry instance time
            set path [clock_path [$instance findITerm CLK]]
            for {set index 0} {$index < [llength $path]} {incr index} {
                set cell [lindex $path $index]
                set name [$cell getName]
                set node($name) $cell
                set depth($name) [expr {[llength $path] - $index}]
                set above($name) [lmap ancestor [lrange $path [expr {$index + 1}] end] {$ancestor getName}]
                if {![info exists early($name)] || $time < $early($name)} {
                    set early($name) $time
                }
                if {![info exists late($name)] || $time > $late($name)} {
                    set late($name) $time
                }
            }
        }

        # Choose the pads from the root down
        set order [lmap entry [lsort -integer -index 0 [lmap name [array names node] {list $depth($name) $name}]] {
            lindex $entry 1
        }]
        set padded {}
        set pads 0
        foreach name $order {
            if {$early($name) >= $earliest_allowed} {
                continue
            }
            if {[dict exists $sram_above $name]} {
                set whole ""
            } else {
                set whole [pad_cell [expr {$latest - $late($name)}]]
            }
            set covered 0
            foreach ancestor $above($name) {
                if {[dict exists $padded $ancestor]} {
                    set covered 1
                    break
                }
            }
            if {$covered} {
                continue
            }

            # Pad the whole subtree where it fits
            set instance $node($name)
            set chosen $whole
            if {$chosen ne ""} {
                set input ""
                foreach candidate [$instance getITerms] {
                    if {[$candidate isInputSignal] && [$candidate getNet] ne "NULL" &&
                        [[$candidate getNet] getSigType] eq "CLOCK"} {
                        set input $candidate
                    }
                }
                insert_pad $chosen [list $input]
                dict set padded $name 1
                incr pads
                continue
            }

            # Otherwise pad the early registers that the cell drives itself
            # A net that also feeds later branches, such as the tree builder's delay buffers, keeps
            # its latest register, so only the early loads beside them move.
            set early_loads {}
            set latest_load 0.0
            foreach iterm [[[$instance getFirstOutput] getNet] getITerms] {
                if {![$iterm isInputSignal] || ![dict exists $arrival_of [$iterm getId]]} {
                    continue
                }
                set time [dict get $arrival_of [$iterm getId]]
                if {$time < $earliest_allowed} {
                    lappend early_loads $iterm
                    set latest_load [expr {max($latest_load, $time)}]
                }
            }
            # Only the buffer drives registers directly with the delay of the table. A delay cell
            # goes ahead of it in a later round, once the buffer is a subtree of its own.
            set chosen [pad_cell [expr {$latest - $latest_load}] sg13g2_buf_2]
            if {[llength $early_loads] > 0 && $chosen ne ""} {
                insert_pad $chosen $early_loads
                incr pads
            }
        }
        {*}$update
        puts [format "Clock balance: round %d, latest register %.3f ns, earliest allowed %.3f ns, %d pads" \
            $round $latest $earliest_allowed $pads]
        if {$pads == 0} {
            break
        }
    }
}
