# Buffer-reuse ECO on release 1.2's database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_route.odb 6_0_route.sdc

set ::clock_tree_built 1
source $::env(RPE_SDC)

# Read sign-off's parasitics of the released database
foreach {corner spef} $::env(ECO_SPEF) {
    log_cmd read_spef -corner $corner $spef
}
puts "ECO2: released database"
report_worst_slack -max
report_worst_slack -min

source $::env(RPE_FLOW_DIR)/scripts/common.tcl
source $::env(RPE_FLOW_DIR)/scripts/reroute.tcl
source $::env(RPE_FLOW_DIR)/scripts/eco_common.tcl
source $::env(ECO2_PATCH)
set block [ord::get_db_block]
set pins_before [rpe_net_pins]
rpe_record_released
puts "ECO2: [llength $eco_gates] gates to add, [llength $eco_rewires] register pins to rewire"

remove_fillers
source $::env(RPE_FLOW_DIR)/scripts/layers.tcl
source $::env(RPE_FLOW_DIR)/scripts/route_layers.tcl
log_cmd global_route -start_incremental

# Add the gates, each new net on its own and each released net for the moment as it stands
set added {}
set external {}
set ties 0
foreach cell $eco_gates {
    lassign $cell name master_name pins
    set master [[ord::get_db] findMaster $master_name]
    if {$master eq "NULL"} {
        error "ECO2: no cell $master_name for $name"
    }
    if {[$block findInst $name] ne "NULL"} {
        error "ECO2: $name is in the released database already"
    }
    set instance [odb::dbInst_create $block $master $name]
    lappend added $instance
    foreach entry $pins {
        lassign $entry pin reference
        set iterm [$instance findITerm $pin]
        lassign $reference kind net_name
        switch $kind {
            net {
                set net [$block findNet $net_name]
                if {$net eq "NULL"} {
                    set net [odb::dbNet_create $block $net_name]
                }
                $iterm connect $net
            }
            dbnet {
                lappend external [list $iterm [rpe_find_net $net_name]]
            }
            tie {
                # Give every constant input a tie cell of its own, as synthesis does
                set tie [odb::dbInst_create $block [[ord::get_db] findMaster \
                    [expr {$net_name eq "1" ? "sg13g2_tiehi" : "sg13g2_tielo"}]] eco2_tie_$ties]
                set tie_net [odb::dbNet_create $block eco2_tie_net_$ties]
                [$tie findITerm [expr {$net_name eq "1" ? "L_HI" : "L_LO"}]] connect $tie_net
                $iterm connect $tie_net
                lappend added $tie
                incr ties
            }
            default {
                error "ECO2: a reference of kind $kind is not handled"
            }
        }
    }
}

# Place each new cell among the cells that it connects to, with the rewired registers counted
foreach rewire $eco_rewires {
    lassign $rewire register_name pin reference
    set iterm [[rpe_find_inst $register_name] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "ECO2: $register_name has no pin $pin"
    }
    set net [$block findNet [lindex $reference 1]]
    if {[lindex $reference 0] ne "net" || $net eq "NULL"} {
        error "ECO2: $register_name/$pin is to read $reference, which no new gate drives"
    }
    $iterm disconnect
    $iterm connect $net
    puts "ECO2: $register_name/$pin reads [$net getName]"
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
foreach pair $external {
    [lindex $pair 0] disconnect
}
foreach pair $external {
    lassign $pair iterm net
    lassign [[$iterm getInst] getLocation] x y
    $iterm connect [rpe_nearest_copy $net $x $y]
}
rpe_legalize_new

# Split the fanout of the new gates by location
source $::env(RPE_FLOW_DIR)/scripts/fanout.tcl
rpe_split_fanout 8 sg13g2_buf_2
rpe_legalize_new

# Upsize the new gates whose output slew is high on placement estimates
# The bound leaves room for the difference between the estimates and sign-off's parasitics, since
# the slew repair after extraction is meant for released nets.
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
        if {$worst > 0.40 && [[ord::get_db] findMaster $bigger] ne "NULL"} {
            replace_cell [$instance getName] $bigger
            incr upsized
        }
    }
    puts "ECO2: upsizing round $round, $upsized new gates one size up"
    if {$upsized == 0} {
        break
    }
}
rpe_legalize_new
log_cmd estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -max_fanout -violators
rpe_report_changes ECO2

# Route the changed nets, repair antennas and fill
rpe_route_changed $pins_before 6_0_eco2

puts "ECO2: after the patch, parasitics of the changed nets not yet extracted"
report_worst_slack -max
report_worst_slack -min

orfs_write_db $::env(RESULTS_DIR)/6_0_patch.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_patch.sdc
