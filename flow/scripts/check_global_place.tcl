# Checks after global placement

source $::env(RPE_FLOW_DIR)/scripts/checks.tcl

# Stop on any fault
set faults [rpe_check_constraints 3_3_place_gp]
incr faults [rpe_check_macros]
incr faults [rpe_check_supplies 0]
if {$faults > 0} {
    error "Check: $faults faults after global placement"
}
puts "Check: constraints, SRAMs and supplies clean after global placement"
