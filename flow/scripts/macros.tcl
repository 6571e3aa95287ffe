# SRAM placement

source $::env(RPE_FLOW_DIR)/scripts/common.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x1 [rpe_um [$core xMin]]
set core_y1 [rpe_um [$core yMin]]
set core_x2 [rpe_um [$core xMax]]
set core_y2 [rpe_um [$core yMax]]
set channel $::env(SRAM_CHANNEL)
lassign [rpe_keepout] keepout_x1 keepout_y1

# Find the SRAMs
foreach {key pattern kind} $::rpe_srams {
    set sram($key) [rpe_sram $pattern [set ::rpe_${kind}_master]]
}
set point_width [rpe_um [[$sram(point_a0) getMaster] getWidth]]
set point_height [rpe_um [[$sram(point_a0) getMaster] getHeight]]
set profile_width [rpe_um [[$sram(profile_a) getMaster] getWidth]]

# Snap an x position to the site grid, west or east
proc rpe_snap {x direction} {
    set block [ord::get_db_block]
    set origin [rpe_um [[$block getCoreArea] xMin]]
    set pitch [rpe_um [[[lindex [$block getRows] 0] getSite] getWidth]]
    set sites [expr {($x - $origin) / $pitch}]
    set sites [expr {$direction eq "east" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
    return [expr {$origin + $sites * $pitch}]
}

# Place rail A's point buffers in the north-west corner
# R0 keeps their pins on the bottom edge, facing the logic.
set north_y [expr {$core_y2 - $point_height}]
set location(point_a0) [list $core_x1 $north_y]
set location(point_a1) [list [rpe_snap [expr {$core_x1 + $point_width + $channel}] east] $north_y]

# Place rail B's point buffers to end one channel west of the keep-out
set b1_x [rpe_snap [expr {$keepout_x1 - $channel - $point_width}] west]
set location(point_b1) [list $b1_x $north_y]
set location(point_b0) [list [rpe_snap [expr {$b1_x - $channel - $point_width}] west] $north_y]

# Place the design profiles in the south corners
# MX turns their pins to the top edge, toward the logic.
set location(profile_a) [list $core_x1 $core_y1]
set location(profile_b) [list [rpe_snap [expr {$core_x2 - $profile_width}] west] $core_y1]

foreach {key pattern kind} $::rpe_srams {
    set orientation [expr {$kind eq "point" ? "R0" : "MX"}]
    place_macro -macro_name [$sram($key) getName] -location $location($key) -orientation $orientation -exact
    $sram($key) setPlacementStatus FIRM
    puts "SRAM [$sram($key) getName]: $orientation at $location($key)"
}

# Check the channels along the north edge
set edges {}
foreach key {point_a0 point_a1 point_b0 point_b1} {
    lappend edges [rpe_um [[$sram($key) getBBox] xMin]] [rpe_um [[$sram($key) getBBox] xMax]]
}
lappend edges $keepout_x1
foreach {east west} [lrange $edges 1 end] {
    if {$west - $east < $channel - 1e-6} {
        error "SRAM channel at [format %.2f $east] um is [format %.2f [expr {$west - $east}]] um, below $channel um"
    }
}

# Keep standard cells out of the channels between the north SRAMs
# Soft blockages stop global placement from filling a channel, whose mouth would then congest,
# and still let buffers in. A gap wider than two channels is placement area (at the planned size
# the one between the rail pairs holds u_resid).
set north [list $sram(point_a0) $sram(point_a1) $sram(point_b0) $sram(point_b1)]
set edges {}
foreach inst $north {
    lappend edges [list [[$inst getBBox] xMin] [[$inst getBBox] xMax]]
}
lappend edges [list [rpe_dbu $keepout_x1] [rpe_dbu $keepout_x1]]
set edges [lsort -integer -index 0 $edges]
set bottom [[$sram(point_a0) getBBox] yMin]
for {set i 1} {$i < [llength $edges]} {incr i} {
    set x1 [lindex $edges [expr {$i - 1}] 1]
    set x2 [lindex $edges $i 0]
    if {[rpe_um [expr {$x2 - $x1}]] > 2 * $channel} {
        puts "Channel: [format %.2f [rpe_um $x1]] to [format %.2f [rpe_um $x2]] um, placement area"
        continue
    }
    set blockage [odb::dbBlockage_create $block $x1 $bottom $x2 [$core yMax]]
    $blockage setSoft
    puts "Channel: [format %.2f [rpe_um $x1]] to [format %.2f [rpe_um $x2]] um, soft blockage"
}
