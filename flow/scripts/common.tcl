# Floorplan helpers

# Find the one SRAM of a hierarchy pattern and check its master
proc rpe_sram {pattern master} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
            lappend found $inst
        }
    }
    if {[llength $found] != 1} {
        error "expected one SRAM matching $pattern, found [llength $found]"
    }
    set inst [lindex $found 0]
    if {[[$inst getMaster] getName] ne $master} {
        error "[$inst getName] is a [[$inst getMaster] getName], not a $master"
    }
    return $inst
}

# Convert between microns and database units
proc rpe_um {dbu} {
    return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}
proc rpe_dbu {um} {
    return [expr {round($um * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# SRAMs of the plan
# The instance patterns allow for a wrapper that synthesis flattened ('.') or kept ('/').
set ::rpe_point_master RM_IHPSG13_1P_512x32_c2_bm_bist
set ::rpe_profile_master RM_IHPSG13_1P_256x64_c2_bm_bist
set ::rpe_srams {
    point_a0  {u_mem_a[./]u_point0[./]*}  point
    point_a1  {u_mem_a[./]u_point1[./]*}  point
    point_b0  {u_mem_b[./]u_point0[./]*}  point
    point_b1  {u_mem_b[./]u_point1[./]*}  point
    profile_a {u_mem_a[./]u_profile[./]*} profile
    profile_b {u_mem_b[./]u_profile[./]*} profile
}

# Keep-out square at the die's north-east corner, in microns
proc rpe_keepout {} {
    set die [[ord::get_db_block] getDieArea]
    set size $::env(KEEPOUT_SIZE)
    set x2 [rpe_um [$die xMax]]
    set y2 [rpe_um [$die yMax]]
    return [list [expr {$x2 - $size}] [expr {$y2 - $size}] $x2 $y2]
}
