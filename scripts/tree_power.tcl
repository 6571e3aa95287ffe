# Clock tree power estimate

# Stop with the verdict line
proc fail {reason} {
    puts "tree-power: FAIL ($reason)"
    exit 1
}

# Check the settings and files
foreach name {TREE_ODB TREE_SDC TREE_LIBS TREE_ACTIVITY TREE_CLOCK_GATE TREE_REPORT} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
foreach file [list $::env(TREE_ODB) $::env(TREE_SDC) $::env(TREE_ACTIVITY) {*}$::env(TREE_LIBS)] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Load the typical corner and the database
puts "tree-power: reading $::env(TREE_ODB)"
foreach lib $::env(TREE_LIBS) {
    read_liberty $lib
}
read_db $::env(TREE_ODB)
set ::clock_tree_built 1
source $::env(TREE_SDC)
set_propagated_clock [all_clocks]

# Estimate the wires from placement
# The platform's wire values are those of the nominal extraction, which the typical corner uses.
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

# Annotate the workload's activity
# The activity file is sign-off's, keyed by pin name with '.' for the hierarchy divider. Pins of
# cells that the tree or repair added since have none and take the propagated activity.
namespace eval ::so {}
source $::env(TREE_ACTIVITY)
set annotated 0
foreach pin [get_pins -hierarchical *] {
    set name [string map {\\ {} / .} [get_full_name $pin]]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_pin_activity $pin {*}$::so::activity($name)
        incr annotated
    }
}
foreach port [get_ports *] {
    set name [get_full_name $port]
    if {[info exists ::so::activity($name)]} {
        sta::set_power_input_port_activity $port {*}$::so::activity($name)
    }
}
if {$annotated == 0} {
    fail "no pin of the database is in $::env(TREE_ACTIVITY)"
}
puts "tree-power: $annotated pins annotated"

# Sum the clock network by cell
# A clock buffer, inverter or gate is one whose input net the tree builder marked as a clock net.
set clock_cells [dict create]
foreach instance [[ord::get_db_block] getInsts] {
    set cell [[$instance getMaster] getName]
    if {![string match sg13g2_buf_* $cell] && ![string match sg13g2_inv_* $cell] && $cell ne $::env(TREE_CLOCK_GATE)} {
        continue
    }
    set clock_input 0
    foreach iterm [$instance getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
            set clock_input 1
        }
    }
    if {!$clock_input} {
        continue
    }
    lassign [sta::instance_power [sta::find_instance [$instance getName]] [sta::cmd_scene]] \
        internal switching leakage total
    if {![dict exists $clock_cells $cell]} {
        dict set clock_cells $cell {0 0.0 0.0 0.0}
    }
    lassign [dict get $clock_cells $cell] count internal_sum switching_sum total_sum
    dict set clock_cells $cell [list [incr count] [expr {$internal_sum + $internal}] \
        [expr {$switching_sum + $switching}] [expr {$total_sum + $total}]]
}
if {[dict size $clock_cells] == 0} {
    fail "no cell drives a clock net"
}

# Write the report
set report [open $::env(TREE_REPORT) w]
puts $report "Clock tree power estimate: [file tail $::env(TREE_ODB)], typical corner, placement wires, workload activity"
puts $report ""
sta::with_output_to_variable groups {report_power}
puts $report $groups
puts $report [format "%-18s %6s %10s %10s %10s" Cell Count Internal Switching Total]
set clock_total 0.0
dict for {cell figures} $clock_cells {
    lassign $figures count internal switching total
    puts $report [format "%-18s %6d %10.3f %10.3f %10.3f" $cell $count \
        [expr {$internal * 1e3}] [expr {$switching * 1e3}] [expr {$total * 1e3}]]
    set clock_total [expr {$clock_total + $total}]
}
puts $report [format "%-18s %6s %10s %10s %10.3f mW" "Clock network" "" "" "" [expr {$clock_total * 1e3}]]
close $report
puts [format "tree-power: clock network %.2f mW, report in %s" [expr {$clock_total * 1e3}] $::env(TREE_REPORT)]
