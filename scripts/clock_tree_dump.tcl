# Clock tree dump for the tree picture

# Stop with the verdict line
proc fail {reason} {
    puts "clock-tree-picture: FAIL ($reason)"
    exit 1
}

# Give an instance pin's location in microns
# A pin without shapes falls back to the centre of its cell.
proc location {iterm} {
    lassign [$iterm getAvgXY] found x y
    if {!$found} {
        set box [[$iterm getInst] getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    return [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
}

proc microns {box} {
    return [lmap value [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] {ord::dbu_to_microns $value}]
}

# Check the settings and the database
foreach name {CLOCK_PICTURE_ODB CLOCK_PICTURE_PORT CLOCK_PICTURE_TREE CLOCK_PICTURE_OUTLINE} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
if {![file readable $::env(CLOCK_PICTURE_ODB)]} {
    fail "cannot read $::env(CLOCK_PICTURE_ODB)"
}
puts "clock-tree-picture: reading $::env(CLOCK_PICTURE_ODB)"
if {[catch {read_db $::env(CLOCK_PICTURE_ODB)} message]} {
    fail "read_db: $message"
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
    fail "$::env(CLOCK_PICTURE_ODB) holds no block"
}

# Find the clock port and its net
set port_name $::env(CLOCK_PICTURE_PORT)
set port [$block findBTerm $port_name]
if {$port eq "NULL"} {
    fail "no port $port_name"
}
set port_net [$port getNet]
if {$port_net eq "NULL"} {
    fail "port $port_name drives no net"
}
set box [$port getBBox]
set port_x [ord::dbu_to_microns [expr {([$box xMin] + [$box xMax]) / 2}]]
set port_y [ord::dbu_to_microns [expr {([$box yMin] + [$box yMax]) / 2}]]

# Walk the tree from the port, one net at a time
# Buffers, delay cells, pads and clock gates pass the clock on. Every other load ends the walk.
set rows [list [list - port $port_name - $port_x $port_y - -]]
set counts [dict create buffer 0 pad 0 gate 0 register 0 sram 0 diode 0 other 0]
set queue [list [list $port_net $port_x $port_y 0]]
set deepest 0
while {[llength $queue]} {
    set queue [lassign $queue item]
    lassign $item net driver_x driver_y level
    set deepest [expr {max($deepest, $level)}]

    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
            continue
        }
        set instance [$iterm getInst]
        set name [$instance getName]
        set master [[$instance getMaster] getName]
        set output_net NULL
        foreach output [$instance getITerms] {
            if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                set output_net [$output getNet]
                set output_pin $output
            }
        }

        # Classify the load
        if {[[$instance getMaster] isBlock]} {
            set kind sram
        } elseif {[string match *antenna* $master]} {
            set kind diode
        } elseif {[regexp {^sg13g2_s?df} $master]} {
            set kind register
        } elseif {$output_net eq "NULL"} {
            set kind other
        } elseif {[string match sg13g2_slgcp_* $master]} {
            set kind gate
        } elseif {[string match clkpad_* $name] || [string match eco_clkpad_* $name]} {
            set kind pad
        } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            set kind buffer
        } else {
            set kind other
        }
        dict incr counts $kind

        lassign [location $iterm] x y
        lappend rows [list $level $kind $name $master $x $y $driver_x $driver_y]
        if {$kind in {buffer pad gate}} {
            lassign [location $output_pin] output_x output_y
            lappend queue [list $output_net $output_x $output_y [expr {$level + 1}]]
        }
    }
}
puts "clock-tree-picture: $port_name tree of [expr {$deepest + 1}] net levels, [join [lmap {kind count} $counts {string cat "$count " $kind}] {, }]"

# Stop on an empty tree
if {[dict get $counts buffer] == 0 || [dict get $counts register] == 0} {
    fail "$port_name has [dict get $counts buffer] clock buffers and [dict get $counts register] registers in its tree"
}

# Write the tree in walk order
file mkdir [file dirname $::env(CLOCK_PICTURE_TREE)]
set table [open $::env(CLOCK_PICTURE_TREE) w]
puts $table [join {level kind instance master x_um y_um driver_x_um driver_y_um} \t]
foreach row $rows {
    puts $table [join [lmap field $row {string map {\\ {}} $field}] \t]
}
close $table
puts "clock-tree-picture: wrote [llength $rows] rows to $::env(CLOCK_PICTURE_TREE)"

# Write the die, the keep-out and the SRAMs
# The keep-out is the obstruction that holds the die's north-east corner.
set die [$block getDieArea]
set outline [list [list die [$block getName] {*}[microns $die]]]
set keep_out {}
foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box xMax] == [$die xMax] && [$box yMax] == [$die yMax]} {
        set keep_out [microns $box]
    }
}
if {$keep_out eq ""} {
    fail "no obstruction at the die's north-east corner"
}
lappend outline [list keep-out - {*}$keep_out]
set srams 0
foreach instance [$block getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend outline [list sram [string map {\\ {}} [$instance getName]] {*}[microns [$instance getBBox]]]
        incr srams
    }
}
set table [open $::env(CLOCK_PICTURE_OUTLINE) w]
puts $table [join {kind name x_min_um y_min_um x_max_um y_max_um} \t]
foreach row $outline {
    puts $table [join $row \t]
}
close $table
puts "clock-tree-picture: wrote the die, keep-out and $srams SRAMs to $::env(CLOCK_PICTURE_OUTLINE)"
