# Checks after detailed placement

source $::env(RPE_FLOW_DIR)/scripts/checks.tcl

# Stop on any fault
set faults [rpe_check_constraints 3_5_place_dp]
incr faults [rpe_check_macros]
incr faults [rpe_check_supplies 1]
set illegal [check_placement -verbose]
if {$illegal > 0} {
    puts "Check: $illegal placement violations"
    incr faults
}
if {$faults > 0} {
    error "Check: $faults faults after detailed placement"
}
puts "Check: constraints, SRAMs, supplies and placement clean after detailed placement"
