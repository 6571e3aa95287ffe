# Scan shift cone

# Collect the cells behind the scan outputs
# A scan flip-flop is followed through its scan, enable, clock and reset pins but not through D,
# which scan_en held at 1 masks. A flip-flop whose SCE is not held then reads an undriven D and
# shifts unknown bits, so the cut hides no fault from the check.
set block [ord::get_db_block]
set keep [dict create]
set seen [dict create]
set queue {}
foreach bterm [$block getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
        lappend queue [$bterm getNet]
    }
}
for {set next 0} {$next < [llength $queue]} {incr next} {
    set net [lindex $queue $next]
    if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isOutputSignal] || [dict exists $keep $inst]} {
            continue
        }

        # Leave the SRAMs out, as they have no model here
        if {[[$inst getMaster] isBlock]} {
            continue
        }
        dict set keep $inst 1
        set flop [string match sg13g2_sdf* [[$inst getMaster] getName]]
        foreach input [$inst getITerms] {
            if {[$input isInputSignal] && !($flop && [[$input getMTerm] getName] eq "D")} {
                lappend queue [$input getNet]
            }
        }
    }
}

# Remove every other cell
set total [llength [$block getInsts]]
set flops 0
foreach inst [$block getInsts] {
    if {![dict exists $keep $inst]} {
        odb::dbInst_destroy $inst
    } elseif {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
        incr flops
    }
}
puts "scan-shift: kept [dict size $keep] of $total cells, $flops of them scan flip-flops"
