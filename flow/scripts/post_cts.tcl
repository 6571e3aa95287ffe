# Timing after the clock tree

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(RPE_SDC)

# Size the clock buffers and balance the registers' clock
source $::env(RPE_FLOW_DIR)/scripts/clock_balance.tcl

# Clock the SRAMs ahead of their capture registers
source $::env(RPE_FLOW_DIR)/scripts/sram_clock.tcl

# Size up the clock buffers whose nets grew with the SRAM clock lead
# Removing a delay buffer hands its load and wire to the buffer above it.
estimate_parasitics -placement
foreach instance [clock_drivers] {
    while {[output_slew $instance] > $balance_slew} {
        set size [lsearch $buffer_sizes [[$instance getMaster] getName]]
        if {$size <= 0} {
            break
        }
        replace_cell [$instance getName] [lindex $buffer_sizes [expr {$size - 1}]]
        estimate_parasitics -placement
        puts "Clock balance: [$instance getName] sized up to [lindex $buffer_sizes [expr {$size - 1}]]"
    }
}

# Repair with the new budgets and legalise
repair_timing_helper
detailed_placement
