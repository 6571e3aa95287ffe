# Clock tree sizing and balance

set balance_clock $::env(RPE_BALANCE_CLOCK)
set balance_window $::env(RPE_SKEW_WINDOW)
set balance_slew $::env(RPE_CLOCK_SLEW)

set buffer_sizes {sg13g2_buf_16 sg13g2_buf_8 sg13g2_buf_4 sg13g2_buf_2}
set leaf_floor $::env(RPE_LEAF_FLOOR)
set branch_floor $::env(RPE_BRANCH_FLOOR)
source $::env(RPE_FLOW_DIR)/scripts/clock_procs.tcl

# Size each clock buffer down while the slew that it gives holds
# The tree builder uses one size on each level. A buffer is taken one size down at a time, and
# taken back up where the slew at its loads exceeds the bound. Leaf buffers may go down to the
# smallest size. Branch buffers stop one size above it, because each step down there adds its
# delay to every register below, and the longer insertion costs hold margin under the derate.
for {set round 1} {$round <= 3} {incr round} {
    set smaller {}
    foreach instance [clock_drivers] {
        set size [lsearch $buffer_sizes [[$instance getMaster] getName]]
        set floor [expr {[drives_register $instance] ? $leaf_floor : $branch_floor}]
        if {$size < 0 || $size >= [lsearch $buffer_sizes $floor]} {
            continue
        }
        set previous [[$instance getMaster] getName]
        replace_cell [$instance getName] [lindex $buffer_sizes [expr {$size + 1}]]
        lappend smaller [list $instance $previous]
    }
    estimate_parasitics -placement
    set restored 0
    foreach entry $smaller {
        lassign $entry instance previous
        if {[output_slew $instance] > $balance_slew} {
            replace_cell [$instance getName] $previous
            incr restored
        }
    }
    estimate_parasitics -placement
    puts "Clock balance: sizing round $round, [expr {[llength $smaller] - $restored}] buffers one size down, $restored kept"
    if {[llength $smaller] == $restored} {
        break
    }
}

# Pad the clock of each subtree whose registers are all early
set ::clock_pad_count 0
set ::clock_pad_prefix clkpad
pad_early_subtrees $balance_clock $balance_window 10 {estimate_parasitics -placement}
