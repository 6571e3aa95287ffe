# Placement checks

source $::env(RPE_FLOW_DIR)/scripts/common.tcl

# Read the lines of a report
proc rpe_report_lines {file} {
    set handle [open $file]
    set lines [split [read $handle] "\n"]
    close $handle
    return $lines
}

# Check the constraints
# An input port may lack an input delay only where a set_max_delay bounds its paths.
proc rpe_check_constraints {stage} {
    set faults 0
    set file $::env(REPORTS_DIR)/${stage}_check_setup.rpt
    check_setup -verbose -unconstrained_endpoints -multiple_clock -no_clock -loops \
        -generated_clocks -no_output_delay > $file
    set kind ""
    foreach line [rpe_report_lines $file] {
        set text [string trim $line]
        if {[string match "Warning:*" $text]} {
            set kind $text
            if {![string match "*unconstrained endpoints*" $text]} {
                puts "Check: $text"
                incr faults
            }
        } elseif {$text ne "" && [string match "*unconstrained endpoints*" $kind]} {
            puts "Check: unconstrained endpoint $text"
            incr faults
        } elseif {$text ne ""} {
            puts "Check: $text"
        }
    }

    # Count scan inputs left without a driver
    set unconnected 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[$iterm getNet] eq "NULL" && [[$iterm getMTerm] getName] in {SCD SCE}} {
                incr unconnected
            }
        }
    }
    if {$unconnected > 0} {
        puts "Check: $unconnected scan inputs (SCD, SCE) have no driver"
        incr faults
    } else {
        puts "Check: every scan input (SCD, SCE) has a driver"
    }

    set file $::env(REPORTS_DIR)/${stage}_input_delay.rpt
    check_setup -verbose -no_input_delay > $file
    foreach line [lrange [rpe_report_lines $file] 1 end] {
        set name [string trim $line]
        if {$name eq ""} {
            continue
        }
        set paths $::env(REPORTS_DIR)/${stage}_bound_$name.rpt
        report_checks -from [get_ports $name] -path_delay max -format full > $paths
        set text [join [rpe_report_lines $paths] "\n"]
        if {[string match "*No paths found*" $text]} {
            puts "Check: input $name drives no timed path"
        } elseif {![regexp {\mmax_delay\M} $text]} {
            puts "Check: input $name has neither an input delay nor a bound"
            incr faults
        }
        file delete $paths
    }
    return $faults
}

# Check the SRAMs' legality
proc rpe_check_macros {} {
    set faults 0
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set grid [[[ord::get_db] getTech] getManufacturingGrid]
    lassign [rpe_keepout] keepout_x1 keepout_y1
    set boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set name [$inst getName]
        set box [$inst getBBox]
        if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
            puts "Check: SRAM $name is [$inst getPlacementStatus], not fixed"
            incr faults
        }
        if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
            [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
            puts "Check: SRAM $name leaves the core"
            incr faults
        }
        lassign [$inst getOrigin] x y
        if {$x % $grid != 0 || $y % $grid != 0} {
            puts "Check: SRAM $name is off the manufacturing grid"
            incr faults
        }
        if {[$box xMax] > [rpe_dbu $keepout_x1] && [$box yMax] > [rpe_dbu $keepout_y1]} {
            puts "Check: SRAM $name enters the keep-out"
            incr faults
        }
        foreach {other other_box} $boxes {
            if {[$box xMin] < [lindex $other_box 2] && [lindex $other_box 0] < [$box xMax] &&
                [$box yMin] < [lindex $other_box 3] && [lindex $other_box 1] < [$box yMax]} {
                puts "Check: SRAMs $name and $other overlap"
                incr faults
            }
        }
        lappend boxes $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    if {[llength $boxes] != 12} {
        puts "Check: [expr {[llength $boxes] / 2}] SRAMs, six expected"
        incr faults
    }
    return $faults
}

# Check that every supply pin reaches the grid
# Cells touch the follow-pins only once they are legalised, so before that only the grid and the
# SRAMs are held to it.
proc rpe_check_supplies {legal} {
    global_connect
    set faults 0
    foreach inst [[ord::get_db_block] getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                puts "Check: [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
                incr faults
            }
        }
    }
    foreach net {VDD VSS} {
        set options [expr {$legal ? {} : {-floorplanning}}]
        if {[catch {check_power_grid -net $net {*}$options} message]} {
            puts "Check: $message"
            incr faults
        }
    }
    return $faults
}
