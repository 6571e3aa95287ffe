# Scan flip-flops

# Swap every flip-flop for its scan twin
# This runs in a session of its own between synthesis and floorplan: scan_replace drops the
# SDC's exceptions on the swapped registers, so the database is written back without touching
# the constraints, which name the registers and stay valid.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
scan_replace

# Count the scan flip-flops
set scan 0
set plain {}
foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master]} {
        incr scan
    } elseif {[string match sg13g2_df* $master]} {
        lappend plain [$inst getName]
    }
}
puts "Scan: $scan scan flip-flops"
if {[llength $plain] > 0} {
    error "Scan: [llength $plain] flip-flops have no scan twin, such as [lindex $plain 0]"
}

write_db $::env(RESULTS_DIR)/1_synth.odb
