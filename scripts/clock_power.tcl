# Clock tree walk for the clock power report

# Stop with the verdict line
proc fail {reason} {
    puts "clock-power: FAIL ($reason)"
    exit 1
}

# Read a pin's late arrival or stop
proc arrival {pin edge} {
    set time [get_property $pin arrival_max_$edge]
    if {![string is double -strict $time] || abs($time) > 1e6} {
        fail "no $edge arrival at [get_full_name $pin]"
    }
    return $time
}

# Give a pin's or port's location in microns
proc location {pin} {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
        lassign [$iterm getAvgXY] found x y
    } else {
        set bterm [sta::sta_to_db_port [get_ports [get_full_name $pin]]]
        set box [$bterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

# Check the settings and files
foreach name {CLOCK_ODB CLOCK_SDC CLOCK_LIBS CLOCK_CORNER CLOCK_SPEF CLOCK_TREE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
foreach file [list $::env(CLOCK_ODB) $::env(CLOCK_SDC) $::env(CLOCK_SPEF) {*}$::env(CLOCK_LIBS)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Load the corner's libraries, the database and its parasitics
puts "clock-power: reading $::env(CLOCK_ODB) at the $::env(CLOCK_CORNER) corner"
foreach lib $::env(CLOCK_LIBS) {
    if {[catch {read_liberty $lib} message]} {
        fail "read_liberty $lib: $message"
    }
}
if {[catch {read_db $::env(CLOCK_ODB)} message]} {
    fail "read_db: $message"
}
set ::clock_tree_built 1
if {[catch {source $::env(CLOCK_SDC)} message]} {
    fail "reading $::env(CLOCK_SDC): $message"
}
puts "clock-power: reading $::env(CLOCK_SPEF)"
if {[catch {read_spef $::env(CLOCK_SPEF)} message]} {
    fail "read_spef: $message"
}

# Mark every register clock pin
set register_pins {}
foreach pin [all_registers -clock_pins] {
    if {![string match *slgcp* [get_property [get_cells -of_objects $pin] ref_name]]} {
        dict set register_pins [get_full_name $pin] 1
    }
}
set scene [sta::cmd_scene]

# Walk each clock from its port, one net at a time
# Rows are written in walk order, so that a cell's driver always comes first.
set rows {}
set reached 0
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    set port [lindex [get_property [get_clocks $clock] sources] 0]
    set port_name [get_full_name $port]
    lassign [location $port] x y
    lappend rows [list $clock root $port_name port - -1 $x $y 0 \
        [arrival $port rise] [arrival $port fall] [arrival $port rise] [arrival $port fall] 0 $port_name - - -]
    set port_net [[sta::sta_to_db_port [get_ports $port_name]] getNet]
    set queue [list [list [get_nets [$port_net getName]] $port $port_name -1]]
    puts "clock-power: walking $clock from $port_name"

    while {[llength $queue]} {
        set queue [lassign $queue item]
        lassign $item net driver_pin driver level
        lassign [location $driver_pin] driver_x driver_y
        set net_name [get_full_name $net]
        set wire [expr {[$net wire_capacitance $scene max] * 1e15}]
        set load [expr {[$net pin_capacitance $scene max] * 1e15}]
        set fanout 0
        set level_below [expr {$level + 1}]

        foreach pin [get_pins -of_objects $net -filter "direction == input"] {
            incr fanout
            set instance [get_cells -of_objects $pin]
            set name [get_full_name $instance]
            set master [get_property $instance ref_name]
            set outputs [get_pins -of_objects $instance -filter "direction == output"]
            set driven {}
            foreach output $outputs {
                set output_net [$output net]
                if {$output_net ne "NULL"} {
                    lappend driven $output $output_net
                }
            }

            # Classify the load
            if {[dict exists $register_pins [get_full_name $pin]]} {
                set kind [expr {[string match RM_* $master] ? "sram" : "register"}]
            } elseif {[string match *slgcp* $master]} {
                set kind gate
            } elseif {[string match *antenna* $master]} {
                set kind diode
            } elseif {[llength $driven] == 0} {
                set kind dummy
            } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
                set kind buffer
            } else {
                set kind other
            }

            lassign [location $pin] x y
            set hop [expr {abs($x - $driver_x) + abs($y - $driver_y)}]
            set in_rise [arrival $pin rise]
            set in_fall [arrival $pin fall]
            set out_rise -
            set out_fall -
            set out_net -
            if {$kind in {gate buffer}} {
                lassign $driven output output_net
                set out_rise [arrival $output rise]
                set out_fall [arrival $output fall]
                set out_net [get_full_name $output_net]
                lappend queue [list $output_net $output $name $level_below]
            }
            if {$kind in {register sram}} {
                incr reached
            }
            set slew [get_property $pin slew_max_rise]
            lappend rows [list $clock $kind $name $master $driver $level_below $x $y $hop \
                $in_rise $in_fall $out_rise $out_fall $slew $out_net - - -]
        }

        lappend rows [list $clock net $net_name - $driver $level - - - - - - - - - $fanout $wire $load]
    }
}

# Stop if the walk missed a register
if {$reached != [dict size $register_pins]} {
    fail "the walk reached $reached register clock pins of [dict size $register_pins]"
}

# Write the rows
file mkdir [file dirname $::env(CLOCK_TREE)]
set table [open $::env(CLOCK_TREE) w]
puts $table [join {clock kind instance master driver level x_um y_um hop_um in_rise_ns in_fall_ns \
    out_rise_ns out_fall_ns slew_ns net fanout wire_ff pin_ff} \t]
foreach row $rows {
    puts $table [join [lmap field $row {string map {\\ {}} $field}] \t]
}
close $table
puts "clock-power: $reached register and SRAM clock pins, [llength $rows] rows in $::env(CLOCK_TREE)"
puts "clock-power: PASS"
