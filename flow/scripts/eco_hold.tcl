# Hold repair of the routed ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_eco.odb 6_0_eco.sdc

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(RPE_SDC)

# Read sign-off's parasitics of the routed ECO
# The nets that the repair makes or changes have no extracted wire until the next extraction, so
# the slack reported at the repair is checked again by sign-off on the finished database.
foreach {corner spef} $::env(ECO_SPEF) {
    log_cmd read_spef -corner $corner $spef
}

# Report hold by corner and the worst endpoints at the fast corner
proc report_hold {label} {
    puts "ECO hold: $label"
    foreach corner {slow typ fast} {
        puts "ECO hold: $corner worst slack [format %.4f [sta::worst_slack -min -corner $corner]]"
    }
    report_checks -path_delay min -corner fast -group_path_count 20 -endpoint_path_count 1 -format end \
        -digits 4
    report_checks -path_delay min -corner fast -fields {slew cap fanout} -digits 4
}
report_hold "before repair"

# Repair hold with the margin that covers this round's own routing
source $::env(RPE_FLOW_DIR)/scripts/reroute.tcl
set pins_before [rpe_net_pins]
remove_fillers
source $::env(RPE_FLOW_DIR)/scripts/layers.tcl
source $::env(RPE_FLOW_DIR)/scripts/route_layers.tcl
log_cmd global_route -start_incremental
set masters_before [dict create]
foreach instance [[ord::get_db_block] getInsts] {
    dict set masters_before [$instance getName] [[$instance getMaster] getName]
}
set hold_margin $::env(ECO_HOLD_MARGIN)
log_cmd repair_timing -hold -hold_margin $hold_margin
report_hold "at repair, margin $hold_margin"
report_check_types -max_slew -max_capacitance -max_fanout
report_worst_slack -max

# Legalize the new and resized cells alone
# Every other cell is locked, so that legalization moves no cell of a path that the repair has
# timed. Unlocked, it moved cells by up to 42 um and changed the pins of 1,444 nets.
set locked {}
foreach instance [[ord::get_db_block] getInsts] {
    set name [$instance getName]
    if {[$instance getPlacementStatus] eq "PLACED" && [dict exists $masters_before $name] &&
        [dict get $masters_before $name] eq [[$instance getMaster] getName]} {
        $instance setPlacementStatus LOCKED
        lappend locked $instance
    }
}
log_cmd detailed_placement
foreach instance $locked {
    $instance setPlacementStatus PLACED
}
check_placement -verbose

# Route the changed nets, repair antennas and fill
rpe_route_changed $pins_before 6_0_eco_hold

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
