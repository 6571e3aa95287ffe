# Write-cycle ECO on the released database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_route.odb 6_0_route.sdc

set ::clock_tree_built 1
source $::env(RPE_SDC)

# Read sign-off's parasitics of the released database
foreach {corner spef} $::env(ECO_SPEF) {
    log_cmd read_spef -corner $corner $spef
}
puts "ECO1: released database"
report_worst_slack -max
report_worst_slack -min

source $::env(RPE_FLOW_DIR)/scripts/common.tcl
source $::env(RPE_FLOW_DIR)/scripts/reroute.tcl
source $::env(ECO1_PATCH)
set block [ord::get_db_block]
set pins_before [rpe_net_pins]
set ::released [dict create]
foreach instance [$block getInsts] {
    dict set ::released [$instance getName] [[$instance getMaster] getName]
}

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
    error "ECO1: net [$net getName] has no driver"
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

# Tell whether a cell ends a combinational cone: a register, latch, clock gate or macro
proc rpe_is_boundary {instance} {
    set master [$instance getMaster]
    if {[$master isBlock]} {
        return 1
    }
    foreach pin {CLK GATE GATE_N} {
        if {[$master findMTerm $pin] ne "NULL"} {
            return 1
        }
    }
    return 0
}

# Find a gate in the combinational fan-in of a pin that reads one of the given nets
proc rpe_cone_reads {iterm nets} {
    set frontier [list [$iterm getNet]]
    set seen {}
    while {[llength $frontier] > 0} {
        set net [lindex $frontier end]
        set frontier [lrange $frontier 0 end-1]
        if {$net in $seen} {
            continue
        }
        lappend seen $net
        set driver [$net getFirstOutput]
        if {$driver eq "NULL" || [rpe_is_boundary [$driver getInst]]} {
            continue
        }
        foreach input [[$driver getInst] getITerms] {
            if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                if {[$input getNet] in $nets} {
                    return [[$driver getInst] getName]
                }
                lappend frontier [$input getNet]
            }
        }
    }
    return ""
}

# Find the net of a reference in the patch
proc rpe_patch_net {reference} {
    set block [ord::get_db_block]
    lassign $reference kind name pin
    switch $kind {
        net {
            set net [$block findNet $name]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $name]
            }
        }
        dbnet {
            set net [$block findNet $name]
        }
        pin {
            set instance [$block findInst $name]
            if {$instance eq "NULL"} {
                error "ECO1: the released database has no $name"
            }
            set net [[$instance findITerm $pin] getNet]
        }
        port {
            set net [[$block findBTerm $name] getNet]
        }
        default {
            error "ECO1: a reference of kind $kind is not handled"
        }
    }
    if {$net eq "NULL"} {
        error "ECO1: no net for $reference"
    }
    return $net
}

# Check the patch against the database
foreach flop $eco_flops {
    if {[$block findInst [lindex $flop 0]] ne "NULL"} {
        error "ECO1: [lindex $flop 0] is in the released database already"
    }
}
puts "ECO1: [llength $eco_flops] flip-flops and [llength $eco_gates] gates to add, [llength $eco_swaps] registers to rewire"

remove_fillers
source $::env(RPE_FLOW_DIR)/scripts/layers.tcl
source $::env(RPE_FLOW_DIR)/scripts/route_layers.tcl
log_cmd global_route -start_incremental

# Add the new flip-flops as scan flip-flops and the gates of their fan-in
set added {}
set flops {}
set external {}
foreach cell [concat $eco_flops $eco_gates] {
    lassign $cell name master_name pins
    if {[lsearch -exact $eco_flops $cell] >= 0} {
        set master_name [string map {sg13g2_df sg13g2_sdf} $master_name]
    }
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO1: no cell $master_name for $name"
    }
    set instance [odb::dbInst_create $block $master $name]
    lappend added $instance
    if {[lsearch -exact $eco_flops $cell] >= 0} {
        lappend flops $instance
    }
    foreach entry $pins {
        lassign $entry pin reference
        set iterm [$instance findITerm $pin]
        if {[lindex $reference 0] eq "net"} {
            $iterm connect [rpe_patch_net $reference]
        } else {
            lappend external [list $iterm [rpe_patch_net $reference]]
        }
    }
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
foreach pair $external {
    lassign $pair iterm net
    $iterm connect $net
}
for {set round 0} {$round < 30} {incr round} {
    foreach instance $added {
        lassign [rpe_neighbour_mean $instance] count sum_x sum_y
        if {$count > 0} {
            rpe_place_at $instance [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
        }
    }
}

# Move each load of a released net to the copy nearest it that has room
# Every new load is taken off first, so that none counts as a pin or a load of its net.
foreach pair $external {
    [lindex $pair 0] disconnect
}
foreach pair $external {
    lassign $pair iterm net
    lassign [[$iterm getInst] getLocation] x y
    $iterm connect [rpe_nearest_copy $net $x $y]
}

# Rewire the registers that read a new leaf
# The gates between the old leaf and the register must serve that register alone, so that the
# swap changes no other logic.
foreach swap $eco_swaps {
    lassign $swap register_name pin old_reference new_reference
    set register [$block findInst $register_name]
    set old_copies [rpe_buffered_copies [rpe_patch_net $old_reference]]
    set new_net [rpe_patch_net $new_reference]

    # Collect the gates that serve only this register's input, until no more are found
    set target [$register findITerm $pin]
    set exclusive [dict create]
    set size -1
    while {[dict size $exclusive] != $size} {
        set size [dict size $exclusive]
        set frontier [list [$target getNet]]
        set seen {}
        while {[llength $frontier] > 0} {
            set net [lindex $frontier end]
            set frontier [lrange $frontier 0 end-1]
            set driver [$net getFirstOutput]
            if {$driver eq "NULL" || $net in $old_copies || $net in $seen} {
                continue
            }
            lappend seen $net
            set gate [$driver getInst]
            if {[rpe_is_boundary $gate]} {
                continue
            }
            set served 1
            foreach load [$net getITerms] {
                if {[$load isInputSignal] && $load ne $target &&
                    ![dict exists $exclusive [[$load getInst] getName]]} {
                    set served 0
                }
            }
            if {!$served} {
                continue
            }
            dict set exclusive [$gate getName] $gate
            foreach input [$gate getITerms] {
                if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
                    lappend frontier [$input getNet]
                }
            }
        }
    }

    set moved 0
    dict for {name gate} $exclusive {
        foreach input [$gate getITerms] {
            if {[$input isInputSignal] && [$input getNet] in $old_copies} {
                $input disconnect
                $input connect $new_net
                incr moved
            }
        }
    }
    if {[$target getNet] in $old_copies} {
        $target disconnect
        $target connect $new_net
        incr moved
    }
    if {$moved == 0} {
        error "ECO1: no pin of $register_name/$pin reads [lindex $old_reference 1] alone"
    }
    set still [rpe_cone_reads $target $old_copies]
    if {$still ne ""} {
        error "ECO1: $register_name/$pin still reads [lindex $old_reference 1] through $still"
    }
    puts "ECO1: $register_name/$pin reads [$new_net getName] on $moved pins"
}

# Follow a clock net up to its port, or return nothing behind a clock gate
proc rpe_clock_root {net} {
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            return [$bterm getName]
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set instance [$driver getInst]
        if {![string match sg13g2_buf_* [[$instance getMaster] getName]] &&
            ![string match sg13g2_dlygate* [[$instance getMaster] getName]]} {
            return ""
        }
        set net [[$instance findITerm A] getNet]
    }
    return ""
}

# Split the new flip-flops into groups of at most eight by halving the longer side
set groups [list $flops]
set done 0
while {!$done} {
    set done 1
    set next {}
    foreach group $groups {
        if {[llength $group] <= 8} {
            lappend next $group
            continue
        }
        set done 0
        set xs [lmap instance $group {lindex [$instance getLocation] 0}]
        set ys [lmap instance $group {lindex [$instance getLocation] 1}]
        set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >=
                        [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
        set sorted [lsort -command [list apply {{axis a b} {
            expr {[lindex [$a getLocation] $axis] - [lindex [$b getLocation] $axis]}
        }} $axis] $group]
        set half [expr {[llength $sorted] / 2}]
        lappend next [lrange $sorted 0 [expr {$half - 1}]] [lrange $sorted $half end]
    }
    set groups $next
}

# Find the leaf buffers of clk_core and the nets that feed them
# A leaf drives register clock pins. Its input net is a node at leaf level, and one with a free
# load can feed a new leaf. Nets that drive an SRAM clock are left out, since the SRAMs lead.
set leaf_arrivals {}
set feeds [dict create]
foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
        continue
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        continue
    }
    set leaf [$driver getInst]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK" &&
            [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
            incr registers
        }
    }
    set feed [[$leaf findITerm A] getNet]
    if {$registers == 0 || $feed eq "NULL" || [rpe_clock_root $feed] ne "clk_core"} {
        continue
    }
    set feed_driver [$feed getFirstOutput]
    if {$feed_driver eq "NULL" ||
        [lsearch -exact {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} [[[$feed_driver getInst] getMaster] getName]] < 0} {
        continue
    }
    set arrival [get_property [get_pins [$leaf getName]/A] arrival_max_rise]
    lappend leaf_arrivals $arrival
    dict set feeds [$feed getName] $arrival
}
set leaf_arrivals [lsort -real $leaf_arrivals]
set target [lindex $leaf_arrivals [expr {[llength $leaf_arrivals] / 2}]]
puts [format "ECO1: %d clk_core leaves, median input arrival %.3f ns, %d feed nets" \
    [llength $leaf_arrivals] $target [dict size $feeds]]

# Clock each group from a new leaf at its centroid
# The feed is the leaf-level node with a free load whose arrival is nearest the median, with
# 10 ps charged for every 100 um of new wire. Each feed takes one new leaf at most, and only a
# node that a buffer of size 4 or more drives is taken, since run eco1-3 hung three leaves on
# one padded node and made its registers 80 ps later than the rest.
set leaf_count 0
set fed {}
foreach group $groups {
    set sum_x 0
    set sum_y 0
    foreach instance $group {
        lassign [$instance getLocation] x y
        incr sum_x $x
        incr sum_y $y
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]

    set best ""
    dict for {name arrival} $feeds {
        set feed [$block findNet $name]
        if {[rpe_load_count $feed] >= 8 || $name in $fed} {
            continue
        }
        lassign [rpe_driver_xy $feed] feed_x feed_y
        set cost [expr {abs($arrival - $target) + 0.0001 * [rpe_um [expr {abs($feed_x - $x) + abs($feed_y - $y)}]]}]
        if {$best eq "" || $cost < [lindex $best 1]} {
            set best [list $feed $cost $arrival]
        }
    }
    if {$best eq ""} {
        error "ECO1: no leaf-level clock node has a free load"
    }
    lassign $best feed cost arrival
    lappend fed [$feed getName]

    incr leaf_count
    set leaf [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco1_clock_leaf_$leaf_count]
    rpe_place_at $leaf $x $y
    lappend added $leaf
    set leaf_net [odb::dbNet_create $block eco1_clock_leaf_net_$leaf_count]
    $leaf_net setSigType CLOCK
    [$leaf findITerm A] connect $feed
    [$leaf findITerm X] connect $leaf_net
    foreach instance $group {
        [$instance findITerm CLK] connect $leaf_net
    }
    puts [format "ECO1: leaf %d clocks %d flip-flops from %s, arrival %.3f ns, at (%.1f, %.1f) um" \
        $leaf_count [llength $group] [$feed getName] $arrival [rpe_um $x] [rpe_um $y]]
}

# Enable scan on the new flip-flops from the nearest scan_en copy with room
set scan_enable [[$block findBTerm scan_en] getNet]
foreach instance $flops {
    lassign [$instance getLocation] x y
    [$instance findITerm SCE] connect [rpe_nearest_copy $scan_enable $x $y]
}

# Stitch the new flip-flops into the chains by location
# Each group of a rail is ordered by nearest neighbour and goes into the clk_core link whose
# detour is shortest. A link is a scan flip-flop's SCD and the Q before it.
proc rpe_distance {a b} {
    lassign [$a getLocation] ax ay
    lassign [$b getLocation] bx by
    return [expr {abs($ax - $bx) + abs($ay - $by)}]
}
set links {}
foreach instance [$block getInsts] {
    if {![string match sg13g2_sdf* [[$instance getMaster] getName]] || $instance in $flops} {
        continue
    }
    set net [[$instance findITerm SCD] getNet]
    set driver [$net getFirstOutput]
    if {$driver eq "NULL" || [[$driver getMTerm] getName] ne "Q" ||
        ![string match sg13g2_sdf* [[[$driver getInst] getMaster] getName]] ||
        [rpe_clock_root [[$instance findITerm CLK] getNet]] ne "clk_core" ||
        [rpe_clock_root [[[$driver getInst] findITerm CLK] getNet]] ne "clk_core"} {
        continue
    }
    lappend links [list [$driver getInst] $instance]
}
set segments {}
foreach group $groups {
    set left [lsort -command [list apply {{a b} {
        expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}
    }}] $group]
    set order [list [lindex $left 0]]
    set left [lrange $left 1 end]
    while {[llength $left] > 0} {
        set nearest [lindex $left 0]
        foreach instance $left {
            if {[rpe_distance [lindex $order end] $instance] < [rpe_distance [lindex $order end] $nearest]} {
                set nearest $instance
            }
        }
        lappend order $nearest
        set left [lsearch -all -inline -not -exact $left $nearest]
    }
    lappend segments $order
}
foreach order $segments {
    set best ""
    foreach link $links {
        lassign $link before after
        foreach candidate [list $order [lreverse $order]] {
            set detour [expr {[rpe_distance $before [lindex $candidate 0]] +
                              [rpe_distance [lindex $candidate end] $after] - [rpe_distance $before $after]}]
            if {$best eq "" || $detour < [lindex $best 1]} {
                set best [list $link $detour $candidate]
            }
        }
    }
    lassign $best link detour order
    lassign $link before after
    set previous [[$after findITerm SCD] getNet]
    foreach instance $order {
        [$instance findITerm SCD] connect $previous
        set previous [[$instance findITerm Q] getNet]
    }
    [$after findITerm SCD] disconnect
    [$after findITerm SCD] connect $previous
    set links [lsearch -all -inline -not -exact $links $link]
    lappend links [list $before [lindex $order 0]] [list [lindex $order end] $after]
    puts [format "ECO1: %d flip-flops stitched between %s and %s, %.0f um of detour" \
        [llength $order] [$before getName] [$after getName] [rpe_um $detour]]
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
rpe_legalize_new

# Split the fanout of the new gates by location
# Synthesis leaves a few of the copied gates with ten loads. The resizer is not used here,
# because on placement estimates it would also resize released cells, which would then have to
# move. Released nets keep their limits, since each new load went to a copy with a free load.
source $::env(RPE_FLOW_DIR)/scripts/fanout.tcl
rpe_split_fanout 8 sg13g2_buf_2
rpe_legalize_new

# Upsize the new gates whose output slew is high on placement estimates
# Synthesis sized a few copied gates for loads that the fanout split has since changed, such as
# a small gate driving a large buffer's input (0.757 ns at sign-off in run eco1-3). The bound
# leaves room for the difference between estimates and sign-off's parasitics.
source $::env(LAYER_PARASITICS_FILE)
for {set round 1} {$round <= 3} {incr round} {
    log_cmd estimate_parasitics -placement
    set upsized 0
    foreach instance [$block getInsts] {
        if {[dict exists $::released [$instance getName]] ||
            ![regexp {^(sg13g2_.*_)([0-9]+)$} [[$instance getMaster] getName] -> stem size]} {
            continue
        }
        set output [$instance getFirstOutput]
        if {$output eq "NULL" || [$output getNet] eq "NULL"} {
            continue
        }
        set worst 0.0
        foreach iterm [[$output getNet] getITerms] {
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        set bigger "$stem[expr {$size * 2}]"
        if {$worst > 0.45 && [[ord::get_db] findMaster $bigger] ne "NULL"} {
            replace_cell [$instance getName] $bigger
            incr upsized
        }
    }
    puts "ECO1: upsizing round $round, $upsized new gates one size up"
    if {$upsized == 0} {
        break
    }
}
rpe_legalize_new
log_cmd estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Count what the patch and the repair changed among the released cells
set resized {}
foreach instance [$block getInsts] {
    set name [$instance getName]
    if {[dict exists $::released $name] && [dict get $::released $name] ne [[$instance getMaster] getName]} {
        lappend resized $name
    }
}
set added_count 0
foreach instance [$block getInsts] {
    if {![dict exists $::released [$instance getName]]} {
        incr added_count
    }
}
puts "ECO1: $added_count cells added, [llength $resized] released cells resized"
foreach name [lrange $resized 0 19] {
    puts "ECO1: resized [dict get $::released $name] $name to [[[$block findInst $name] getMaster] getName]"
}

# Count the chains' flip-flops from scan_in to scan_out
proc rpe_chain_length {index} {
    set block [ord::get_db_block]
    set net [[$block findBTerm "scan_in\[$index\]"] getNet]
    set end [[$block findBTerm "scan_out\[$index\]"] getNet]
    set length 0
    while {$length < 20000} {
        set next ""
        foreach copy [rpe_buffered_copies $net {sg13g2_buf_* sg13g2_dlygate*}] {
            if {$copy eq $end} {
                return $length
            }
            foreach iterm [$copy getITerms] {
                if {[[$iterm getMTerm] getName] eq "SCD"} {
                    set next [$iterm getInst]
                }
            }
        }
        if {$next eq ""} {
            error "ECO1: chain $index ends after $length flip-flops without reaching scan_out\[$index\]"
        }
        incr length
        set net [[$next findITerm Q] getNet]
    }
    error "ECO1: chain $index does not end"
}
set record [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $record "\{"
for {set index 0} {$index < 8} {incr index} {
    set length [rpe_chain_length $index]
    set clock [expr {$index < 7 ? "clk_core" : "clk_fabric"}]
    puts $record "  \"$index\": \{\"clock\": \"$clock\", \"length\": $length\}[expr {$index < 7 ? "," : ""}]"
    puts "ECO1: chain $index on $clock, $length flip-flops"
}
puts $record "\}"
close $record

# Route the changed nets, repair antennas and fill
rpe_route_changed $pins_before 6_0_eco1

puts "ECO1: after the patch, parasitics of the changed nets not yet extracted"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
