# Timing after the clock tree

# Read the constraints again with the tree built
# The port budgets count from the registers' mean clock arrival, which exists only now.
set ::clock_tree_built 1
source $::env(RPE_SDC)

# Size the clock buffers and balance the registers' clock
source $::env(RPE_FLOW_DIR)/scripts/clock_balance.tcl

# Clock the SRAMs ahead of their capture registers
source $::env(RPE_FLOW_DIR)/scripts/sram_clock.tcl

# Repair with the new budgets and legalise
repair_timing_helper
detailed_placement
