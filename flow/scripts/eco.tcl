# Routed-database ECO

source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_0_route.odb 6_0_route.sdc

# Read the constraints with the tree built
set ::clock_tree_built 1
source $::env(RPE_SDC)

# Read sign-off's parasitics
# Repair then sees the slack and slew that sign-off reports, which the flow's own extraction put
# up to 0.44 ns more optimistic on the pose divider paths.
foreach {corner spef} $::env(ECO_SPEF) {
    log_cmd read_spef -corner $corner $spef
}

# Report the database as routed
puts "ECO: before repair"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

source $::env(RPE_FLOW_DIR)/scripts/reroute.tcl
set pins_before [rpe_net_pins]

# Repair slew, capacitance and setup with sign-off's parasitics
# Hold is repaired by eco_hold.tcl on the extraction of this result once it is routed. A hold
# cell could otherwise be resized for slew on the estimates below and lose its delay unseen.
remove_fillers
source $::env(RPE_FLOW_DIR)/scripts/layers.tcl
source $::env(RPE_FLOW_DIR)/scripts/route_layers.tcl
log_cmd global_route -start_incremental

# Balance the clock on sign-off's parasitics
# Routing and the SRAM clock lead move subtrees apart after the tree's own balance, which read
# placement estimates.
source $::env(RPE_FLOW_DIR)/scripts/eco_clock.tcl

log_cmd repair_design -slew_margin 20 -cap_margin 20
log_cmd repair_timing -setup -setup_margin 0.15 -repair_tns 100

# Buffer each SRAM pin that still breaks its slew or load limit
# The resizer leaves macro pins alone. A buffer beside the pin takes the long wire instead.
source $::env(RPE_FLOW_DIR)/scripts/fanout.tcl
sta::with_output_to_variable violators {report_check_types -max_slew -max_capacitance -violators}
set sram_pins {}
foreach line [split $violators "\n"] {
    if {[regexp {^(\S+/u_macro)/(\S+)\s} $line -> macro pin] && "$macro/$pin" ni $sram_pins} {
        lappend sram_pins "$macro/$pin"
    }
}
set buffered 0
foreach name $sram_pins {
    set macro [file dirname $name]
    set iterm [[[ord::get_db_block] findInst $macro] findITerm [file tail $name]]
    rpe_buffer_pin $iterm sg13g2_buf_4 "sram_pin_[incr buffered]"
    puts "ECO: buffered $name"
}

# Repair again on estimates, which the nets made or moved here lack in sign-off's parasitics
# Without them the resizer sees no wire on a new net and lets a small buffer drive a millimetre.
source $::env(LAYER_PARASITICS_FILE)
log_cmd estimate_parasitics -placement
log_cmd repair_design -slew_margin 20 -cap_margin 20
rpe_split_fanout 8 sg13g2_buf_2
log_cmd detailed_placement
check_placement -verbose

# Route the changed nets, repair antennas and fill
rpe_route_changed $pins_before 6_0_eco

# Report the repaired database
puts "ECO: after repair, parasitics of the changed nets not yet extracted"
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout

orfs_write_db $::env(RESULTS_DIR)/6_0_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_0_eco.sdc
