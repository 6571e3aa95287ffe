# Slew repair of the routed ECO on sign-off's parasitics

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_patch.odb 6_0_patch.sdc

set ::clock_tree_built 1
source $::env(RPE_SDC)
foreach {corner spef} $::env(ECO_SPEF) {
    log_cmd read_spef -corner $corner $spef
}

source $::env(RPE_FLOW_DIR)/scripts/common.tcl
source $::env(RPE_FLOW_DIR)/scripts/reroute.tcl
source $::env(RPE_FLOW_DIR)/scripts/eco_common.tcl
set block [ord::get_db_block]
set pins_before [rpe_net_pins]
rpe_record_released

# Find the signal nets whose slowest load pin is over the bound
# The slow corner gives every worst slew here. Clock nets have a bound of their own and are left
# to the tree.
proc rpe_slow_nets {bound} {
    set found {}
    foreach net [[ord::get_db_block] getNets] {
        if {[$net isSpecial] || [$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0} {
            continue
        }
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            # A clock gate's GATE pin is its enable, which is data, while a latch's is its clock
            set pin_name [[$iterm getMTerm] getName]
            if {$pin_name in {CLK A_CLK} || ($pin_name eq "GATE" &&
                ![string match *lgcp* [[[$iterm getInst] getMaster] getName]])} {
                set worst 0.0
                break
            }
            set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            set worst [expr {max($worst, [get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
        }
        if {$worst > $bound} {
            lappend found [list $net $worst]
        }
    }
    return [lsort -real -decreasing -index 1 $found]
}

proc rpe_report_slew {label} {
    foreach entry [rpe_slow_nets 0.55] {
        lassign $entry net slew
        puts [format "ECO2 slew: %s %s %.4f ns from %s" $label [$net getName] $slew \
            [[[$net getFirstOutput] getInst] getName]]
    }
}

# Put one buffer beside the driver of each slow net, taking every load
# The driver then sees one buffer input in place of the net's wire, and the buffer drives the
# loads. Release 1.2's eco1_0711 (an o21ai_1, which has no larger size) is one of them. The bound
# is 20 ps under the limit, because released nets stand at up to 0.5994 ns (run eco2-1) and the
# hold round's routing can move them by coupling.
set slew_bound 0.58
set slow [rpe_slow_nets $slew_bound]
puts "ECO2 slew: [llength $slow] nets over $slew_bound ns at the slow corner"
rpe_report_slew "before repair"
remove_fillers
source $::env(RPE_FLOW_DIR)/scripts/layers.tcl
source $::env(RPE_FLOW_DIR)/scripts/route_layers.tcl
log_cmd global_route -start_incremental
set count 0
foreach entry $slow {
    lassign $entry net slew
    set driver [$net getFirstOutput]
    lassign [[$driver getInst] getLocation] x y
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_buf_4] eco2_slew_$count]
    set inner [odb::dbNet_create $block eco2_slew_net_$count]
    $driver disconnect
    $driver connect $inner
    [$buffer findITerm A] connect $inner
    [$buffer findITerm X] connect $net
    rpe_place_at $buffer $x $y
    puts [format "ECO2 slew: eco2_slew_%d drives %s (%.4f ns) from %s" $count [$net getName] $slew \
        [[$driver getInst] getName]]
    incr count
}
rpe_legalize_new
rpe_report_changes "ECO2 slew"

# Route the changed nets, repair antennas and fill
rpe_route_changed $pins_before 6_0_eco2_slew

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
