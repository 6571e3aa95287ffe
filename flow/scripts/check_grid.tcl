# Supply check after the grid

# Connect new cells and check every supply pin
global_connect
set floating 0
foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "Grid: [$inst getName]/[[$iterm getMTerm] getName] is on no supply"
            incr floating
        }
    }
}
if {$floating > 0} {
    error "Grid: $floating supply pins are on no net"
}

# Check each supply net
# Before placement the cells are not yet on the rows, so only the grid and the SRAMs are checked.
foreach net {VDD VSS} {
    check_power_grid -net $net -floorplanning
}
