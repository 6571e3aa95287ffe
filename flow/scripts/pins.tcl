# Pins by edge

source $::env(RPE_FLOW_DIR)/scripts/common.tcl

set block [ord::get_db_block]
set die [$block getDieArea]
set die_x2 [rpe_um [$die xMax]]
set die_y2 [rpe_um [$die yMax]]

# Place a row of pins with one of them at a given point of an edge
proc rpe_pin_row {names edge anchor position pitch layer} {
    set die_x2 [rpe_um [[[ord::get_db_block] getDieArea] xMax]]
    set index 0
    foreach name $names {
        if {[[ord::get_db_block] findBTerm $name] eq "NULL"} {
            error "Pins: $name is no port of the design"
        }
        set along [expr {$position + ($index - $anchor) * $pitch}]
        switch $edge {
            west  { set location [list 0 $along] }
            east  { set location [list $die_x2 $along] }
            south { set location [list $along 0] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Name a bus bit by bit
proc rpe_bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

# Place camera A on the west edge, centred
set camera_pitch 3.36
set names [concat [rpe_bus cam_a_tdata 64] cam_a_tvalid cam_a_tlast cam_a_tuser cam_a_tready]
rpe_pin_row $names west [expr {([llength $names] - 1) / 2.0}] [expr {$die_y2 / 2.0}] $camera_pitch Metal3

# Place camera B on the east edge, centred below the keep-out
set below [expr {$die_y2 - $::env(KEEPOUT_SIZE)}]
set names [concat [rpe_bus cam_b_tdata 64] cam_b_tvalid cam_b_tlast cam_b_tuser cam_b_tready]
rpe_pin_row $names east [expr {([llength $names] - 1) / 2.0}] [expr {$below / 2.0}] $camera_pitch Metal3
set top [expr {$below / 2.0 + ([llength $names] - 1) / 2.0 * $camera_pitch}]
if {$top >= $below} {
    error "Pins: camera B reaches [format %.2f $top] um, into the keep-out at $below um"
}

# Split the south pins at clk_core
set west [concat test_mode scan_en [rpe_bus scan_in 8] [rpe_bus scan_out 8] \
    [rpe_bus host_tdata 32] host_tvalid host_tlast host_tready rst_fabric_n clk_fabric]
set east [concat rst_core_n meas_tready meas_tvalid meas_tlast [rpe_bus meas_tdata 64]]

# Fit the south pins between the design profiles
# The pitch is four Metal2 tracks where the gap allows, and never below two.
set profile_a [rpe_sram {u_mem_a[./]u_profile[./]*} $::rpe_profile_master]
set profile_b [rpe_sram {u_mem_b[./]u_profile[./]*} $::rpe_profile_master]
set gap_x1 [expr {[rpe_um [[$profile_a getBBox] xMax]] + $::env(SRAM_HALO)}]
set gap_x2 [expr {[rpe_um [[$profile_b getBBox] xMin]] - $::env(SRAM_HALO)}]
set centre [expr {floor($die_x2 / 2.0 / 0.48) * 0.48}]
set room [expr {min(($centre - $gap_x1) / [llength $west], ($gap_x2 - $centre) / [llength $east])}]
set south_pitch [expr {min(4, floor($room / 0.48)) * 0.48}]
if {$south_pitch < 0.96} {
    error "Pins: [expr {[llength $west] + [llength $east] + 1}] south pins do not fit between the design profiles"
}
rpe_pin_row [concat $west clk_core $east] south [llength $west] $centre $south_pitch Metal2
puts "Pins: south pitch $south_pitch um, clk_core at $centre um"

# Check that every port has a pin
foreach bterm [$block getBTerms] {
    if {[llength [$bterm getBPins]] == 0 || [$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
        error "Pins: [$bterm getName] has no place"
    }
}
