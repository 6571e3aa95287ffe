# Clock tree plan

# Clock buffers by role
# The root drives the trunk from the clk_core pin on the south edge to the centre of the unit
# regions, branches take the middle size and sink clusters the small one. clock_balance.tcl
# then sizes each buffer to its load after the tree is built.
set root_buffer $::env(RPE_ROOT_BUFFER)
set tree_buffer $::env(RPE_TREE_BUFFER)
set leaf_buffer $::env(RPE_LEAF_BUFFER)

# Find the clock gates
set block [ord::get_db_block]
set gates {}
foreach instance [$block getInsts] {
    if {[[$instance getMaster] getName] eq $::env(RPE_CLOCK_GATE)} {
        lappend gates $instance
    }
}
puts "Clock tree: [llength $gates] clock gates"

# Name the unit of an instance by its top-level hierarchy
proc unit_of {instance} {
    return [lindex [split [$instance getName] "./"] 0]
}

# Move each clock gate to the centroid of the registers that it clocks
# Placement puts a gate beside its enable logic, which can lie hundreds of microns from its
# registers. The gated subtree is built from the gate, so a gate at the centroid needs the
# fewest levels and the least wire below it.
set moved 0
set distance_before 0.0
foreach gate $gates {
    set gated_clock [[$gate findITerm GCLK] getNet]
    set sum_x 0.0
    set sum_y 0.0
    set sinks 0
    set units {}
    foreach sink [$gated_clock getITerms] {
        if {![$sink isInputSignal]} {
            continue
        }
        set instance [$sink getInst]
        set box [$instance getBBox]
        set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
        set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
        incr sinks
        if {[unit_of $instance] ni $units} {
            lappend units [unit_of $instance]
        }
    }
    if {$sinks == 0} {
        error "clock_tree.tcl: [$gate getName] clocks no register"
    }
    if {[llength $units] > 1} {
        puts "Clock tree: [$gate getName] clocks registers of [join $units {, }]"
    }
    set box [$gate getBBox]
    set width [expr {[$box xMax] - [$box xMin]}]
    set height [expr {[$box yMax] - [$box yMin]}]
    set x [expr {round($sum_x / $sinks - $width / 2.0)}]
    set y [expr {round($sum_y / $sinks - $height / 2.0)}]
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    set distance_before [expr {$distance_before + [ord::dbu_to_microns $distance]}]
    $gate setLocation $x $y
    incr moved
}
if {$moved > 0} {
    puts [format "Clock tree: %d gates moved to their registers' centroid, %.1f um on average" \
        $moved [expr {$distance_before / $moved}]]
}
detailed_placement
check_placement

# Build the tree
# Dummy loads are left out: the stock tree balanced branch loads with them, each a large buffer
# that switches every cycle and drives nothing.
set cts_arguments [list \
    -sink_clustering_enable \
    -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
    -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
    -distance_between_buffers $::env(CTS_BUF_DISTANCE) \
    -root_buf $root_buffer \
    -tree_buf $tree_buffer \
    -sink_clustering_buffer $leaf_buffer \
    -buf_list [list $leaf_buffer $tree_buffer] \
    -dont_use_dummy_load \
    -repair_clock_nets]
set ::env(CTS_ARGS) $cts_arguments
puts "Clock tree: clock_tree_synthesis $cts_arguments"
