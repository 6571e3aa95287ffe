# North-east keep-out

source $::env(RPE_FLOW_DIR)/scripts/common.tcl

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
lassign [rpe_keepout] x1 y1 x2 y2
puts "Keep-out: ($x1 $y1) to ($x2 $y2)"

# Block placement inside the keep-out
set core [$block getCoreArea]
odb::dbBlockage_create $block [rpe_dbu $x1] [rpe_dbu $y1] [$core xMax] [$core yMax]

# Block Metal1 to Metal5 over the whole square
# The obstructions keep the router and the power grid out, so no follow-pin, strap or via stack
# below TopMetal1 enters the square.
foreach name {Metal1 Metal2 Metal3 Metal4 Metal5} {
    odb::dbObstruction_create $block [$tech findLayer $name] \
        [rpe_dbu $x1] [rpe_dbu $y1] [rpe_dbu $x2] [rpe_dbu $y2]
}

# Cut the rows one halo short of the keep-out
# A short row beside the keep-out would have no TopMetal1 strap above it to feed its follow-pins,
# and a follow-pin's via stack just below it would reach into it.
set edge [rpe_dbu [expr {$x1 - $::env(SRAM_HALO)}]]
set bottom [rpe_dbu [expr {$y1 - $::env(SRAM_HALO)}]]
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMax] <= $bottom || [$box xMax] <= $edge} {
        continue
    }
    set site [$row getSite]
    lassign [$row getOrigin] origin_x origin_y
    set sites [expr {($edge - $origin_x) / [$site getWidth]}]
    set name [$row getName]
    set orient [$row getOrient]
    set direction [$row getDirection]
    set spacing [$row getSpacing]
    odb::dbRow_destroy $row
    if {$sites > 0} {
        odb::dbRow_create $block $name $site $origin_x $origin_y $orient $direction $sites $spacing
    }
    incr cut
}
puts "Keep-out: cut $cut rows"
