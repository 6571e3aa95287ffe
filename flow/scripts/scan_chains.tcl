# Scan chain stitching

source $::env(RPE_FLOW_DIR)/scripts/common.tcl

# Find the clock port behind a clock pin, through clock gates and buffers
proc rpe_clock_port {iterm} {
    set net [$iterm getNet]
    while {$net ne "NULL"} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] eq "INPUT"} {
                return [$bterm getName]
            }
        }
        set driver ""
        foreach other [$net getITerms] {
            if {[$other isOutputSignal]} {
                set driver [$other getInst]
            }
        }
        if {$driver eq ""} {
            return ""
        }
        set master [[$driver getMaster] getName]
        if {[string match sg13g2_slgcp_* $master]} {
            set net [[$driver findITerm CLK] getNet]
        } elseif {[string match sg13g2_buf_* $master]} {
            set net [[$driver findITerm A] getNet]
        } else {
            return ""
        }
    }
    return ""
}

# Follow a port's net through the input buffer that the flow put on it
proc rpe_port_net {name} {
    set bterm [[ord::get_db_block] findBTerm $name]
    set net [$bterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create [ord::get_db_block] $name]
        $bterm connect $net
    }
    set loads [$net getITerms]
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
            set net [[$inst findITerm X] getNet]
        }
    }
    return $net
}

# Order a group of flip-flops in bands of the given height, up or down, each band in alternating direction
proc rpe_band_order {flops height direction} {
    set keyed {}
    foreach flop $flops {
        lassign $flop inst x y
        set band [expr {int($y / $height)}]
        set along [expr {$band % 2 == 0 ? $x : -$x}]
        lappend keyed [list [expr {$direction * $band}] $along $inst]
    }
    set order {}
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
        lappend order [lindex $item 2]
    }
    return $order
}

# Split a domain into columns of equal count, each going up its west half and down its east half
# Every chain then starts and ends at the south edge, where the scan pins are.
proc rpe_domain_chains {flops count height} {
    set flops [lsort -integer -index 1 $flops]
    set total [llength $flops]
    set chains {}
    for {set chain 0} {$chain < $count} {incr chain} {
        set first [expr {$chain * $total / $count}]
        set last [expr {($chain + 1) * $total / $count - 1}]
        set column [lrange $flops $first $last]
        set middle [expr {[llength $column] / 2}]
        set up [rpe_band_order [lrange $column 0 [expr {$middle - 1}]] $height 1]
        set down [rpe_band_order [lrange $column $middle end] $height -1]
        lappend chains [concat $up $down]
    }
    return $chains
}

set block [ord::get_db_block]
set band_height [rpe_dbu 26.46]

# Group the scan flip-flops by clock port
set domains [dict create clk_core {0 7} clk_fabric {7 1}]
set flops [dict create clk_core {} clk_fabric {}]
foreach inst [$block getInsts] {
    if {![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        continue
    }
    set clock [rpe_clock_port [$inst findITerm CLK]]
    if {![dict exists $domains $clock]} {
        error "Scan: [$inst getName] is clocked from '$clock', which no chain serves"
    }
    set box [$inst getBBox]
    dict lappend flops $clock [list $inst [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Order every domain into its chains
set chains [dict create]
dict for {clock plan} $domains {
    lassign $plan first count
    set index $first
    foreach chain [rpe_domain_chains [dict get $flops $clock] $count $band_height] {
        dict set chains $index [list $clock $chain]
        incr index
    }
}

# Keep synchronizer first stages off the chain ends
# A first stage at the end would drive scan_out directly, which no case analysis on scan_en
# hides, and the crossing check allows it no load but the second stage.
dict for {index entry} $chains {
    lassign $entry clock chain
    if {[string match {*[/.]meta_q*} [[lindex $chain end] getName]]} {
        for {set position [expr {[llength $chain] - 2}]} {$position >= 0} {incr position -1} {
            if {![string match {*[/.]meta_q*} [[lindex $chain $position] getName]]} {
                break
            }
        }
        set inst [lindex $chain $position]
        set chain [lreplace $chain $position $position]
        lappend chain $inst
        puts "Scan: chain $index ended on a synchronizer first stage, moved [$inst getName] to its end"
        dict set chains $index [list $clock $chain]
    }
}

# Put every scan enable on scan_en
set enable [rpe_port_net scan_en]
foreach clock [dict keys $flops] {
    foreach flop [dict get $flops $clock] {
        [[lindex $flop 0] findITerm SCE] connect $enable
    }
}

# Stitch each chain from scan_in to scan_out
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
set record [open $::env(RESULTS_DIR)/scan_chains.json w]
puts $record "\{"
dict for {index entry} $chains {
    lassign $entry clock chain
    set previous [rpe_port_net "scan_in\[$index\]"]
    set length 0
    set last_x ""
    foreach inst $chain {
        [$inst findITerm SCD] connect $previous
        set output [$inst findITerm Q]
        set previous [$output getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block "scan_chain${index}_[$inst getName]"]
            $output connect $previous
        }
        lassign [$inst getLocation] x y
        if {$last_x ne ""} {
            incr length [expr {abs($x - $last_x) + abs($y - $last_y)}]
        }
        set last_x $x
        set last_y $y
        puts $report "$index [$inst getName]"
    }

    # Replace the RTL's tie on scan_out with the chain's last flip-flop
    set bterm [$block findBTerm "scan_out\[$index\]"]
    set tied [$bterm getNet]
    if {$tied ne "NULL"} {
        foreach iterm [$tied getITerms] {
            set inst [$iterm getInst]
            if {![string match sg13g2_tie* [[$inst getMaster] getName]]} {
                error "Scan: scan_out\[$index\] is driven by [$inst getName], not a tie cell"
            }
            odb::dbInst_destroy $inst
        }
        $bterm disconnect
        odb::dbNet_destroy $tied
    }
    $bterm connect $previous

    set separator [expr {$index < 7 ? "," : ""}]
    puts $record "  \"$index\": \{\"clock\": \"$clock\", \"length\": [llength $chain]\}$separator"
    puts [format "Scan: chain %d on %s, %d flip-flops, %.0f um between them, ends on %s" \
        $index $clock [llength $chain] [rpe_um $length] [[lindex $chain end] getName]]
}
puts $record "\}"
close $record
close $report

# Stop on any scan input left without a driver
set undriven 0
foreach inst [$block getInsts] {
    if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        foreach pin {SCD SCE} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                incr undriven
            }
        }
    }
}
if {$undriven > 0} {
    error "Scan: $undriven scan inputs have no driver"
}

# Check the stitched design
source $::env(RPE_FLOW_DIR)/scripts/check_global_place.tcl
