# Outline from the synthesized area

source $::env(RPE_FLOW_DIR)/scripts/common.tcl
package require json::write

# Remove the synthesis buffers
# REMOVE_ABC_BUFFERS removes them again after initialize_floorplan, where it finds none left.
remove_buffers
eliminate_dead_logic

# Measure cells and SRAMs
set block [ord::get_db_block]
set cell_area 0.0
set sram_area 0.0
set cells 0
set scan_flops 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[rpe_um [$master getWidth]] * [rpe_um [$master getHeight]]}]
    if {[$master isBlock]} {
        set sram_area [expr {$sram_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
        incr cells
        if {[string match sg13g2_sdf* [$master getName]]} {
            incr scan_flops
        } elseif {[string match sg13g2_df* [$master getName]]} {
            error "Outline: [$inst getName] is no scan flip-flop; the scan step (make synth) must run first"
        }
    }
}
puts "Outline: $cells cells with $scan_flops scan flip-flops, [format %.0f $cell_area] um2"
puts "Outline: six SRAMs, [format %.0f $sram_area] um2"

# Read the row grid
foreach lib [[ord::get_db] getLibs] {
    set found [$lib findSite $::env(PLACE_SITE)]
    if {$found ne "NULL"} {
        set site $found
    }
}
set site_width [rpe_um [$site getWidth]]
set row_height [rpe_um [$site getHeight]]

# Read the targets
set utilization [expr {$::env(UTILIZATION_TARGET) / 100.0}]
set aspect $::env(ASPECT_RATIO_TARGET)
set keepout $::env(KEEPOUT_SIZE)
set channel $::env(SRAM_CHANNEL)
set halo $::env(SRAM_HALO)
lassign $::env(CORE_MARGIN_XY) margin_x margin_y
set keepout_in_core [expr {($keepout - $margin_x) * ($keepout - $margin_y)}]

# Find the narrowest core that holds the SRAM rows
# North edge: rail A pair, a channel, rail B pair, a channel, the keep-out. South edge: both
# profile SRAMs with the south pins between them at four Metal2 tracks a pin.
set point_width [rpe_um [[[rpe_sram {u_mem_a[./]u_point0[./]*} $::rpe_point_master] getBBox] getDX]]
set profile_width [rpe_um [[[rpe_sram {u_mem_a[./]u_profile[./]*} $::rpe_profile_master] getBBox] getDX]]
set south_pins 0
foreach bterm [$block getBTerms] {
    if {[regexp {^(host_|meas_|clk_|rst_|scan_|test_mode)} [$bterm getName]]} {
        incr south_pins
    }
}
# Three site widths allow for snapping the SRAMs to the site grid.
set north_width [expr {4 * $point_width + 4 * $channel + $keepout - $margin_x + 3 * $site_width}]
set south_width [expr {2 * $profile_width + 2 * $halo + $south_pins * 4 * 0.48}]
set min_core_width [expr {max($north_width, $south_width)}]

# Size the core
if {$::env(DIE_WIDTH) ne "" && $::env(DIE_HEIGHT) ne ""} {
    set source fixed
    set core_width [expr {$::env(DIE_WIDTH) - 2 * $margin_x}]
    set core_height [expr {$::env(DIE_HEIGHT) - 2 * $margin_y}]
} else {
    set source derived
    set needed [expr {($cell_area + $sram_area) / $utilization + $keepout_in_core}]
    set core_height [expr {sqrt($needed / $aspect)}]
    set core_width [expr {$aspect * $core_height}]
    if {$core_width < $min_core_width} {
        set source "derived at the minimum width"
        set core_width $min_core_width
        set core_height [expr {$needed / $core_width}]
    }
    set core_width [expr {ceil($core_width / $site_width) * $site_width}]
    set core_height [expr {ceil($core_height / $row_height) * $row_height}]
}
if {$core_width < $min_core_width - 1e-6} {
    error "Outline: core width [format %.2f $core_width] um is below the [format %.2f $min_core_width] um that the SRAM rows need"
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]
set achieved [expr {100.0 * ($cell_area + $sram_area) / ($core_width * $core_height - $keepout_in_core)}]

# Hand the outline to initialize_floorplan
set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

# Record the derivation
set record [json::write object \
    source [json::write string $source] \
    cells $cells \
    scan_flops $scan_flops \
    cell_area_um2 [format %.2f $cell_area] \
    sram_area_um2 [format %.2f $sram_area] \
    utilization_target_pct $::env(UTILIZATION_TARGET) \
    utilization_pct [format %.3f $achieved] \
    aspect_ratio_target $aspect \
    core_aspect_ratio [format %.4f [expr {$core_width / $core_height}]] \
    die_area [json::write array {*}$::env(DIE_AREA)] \
    core_area [json::write array {*}$::env(CORE_AREA)] \
    core_margin_um [json::write array $margin_x $margin_y] \
    keepout_size_um $keepout \
    keepout_in_core_um2 [format %.2f $keepout_in_core] \
    min_core_width_um [format %.2f $min_core_width] \
    sram_channel_um $channel \
    sram_halo_um $halo \
    south_pins $south_pins \
    min_routing_layer [json::write string $::env(MIN_ROUTING_LAYER)] \
    max_routing_layer [json::write string $::env(MAX_ROUTING_LAYER)] \
    site_um [json::write array $site_width $row_height]]
set out [open $::env(RESULTS_DIR)/outline.json w]
puts $out $record
close $out

set report [open $::env(REPORTS_DIR)/outline.rpt w]
puts $report "Outline ($source)"
puts $report [format "  standard cells (scan-replaced)  %10.0f um2  (%d cells, %d scan flip-flops)" $cell_area $cells $scan_flops]
puts $report [format "  six SRAMs                       %10.0f um2" $sram_area]
puts $report [format "  keep-out inside the core        %10.0f um2" $keepout_in_core]
puts $report [format "  core                            %10.2f x %.2f um" $core_width $core_height]
puts $report [format "  die                             %10.2f x %.2f um" $die_width $die_height]
puts $report [format "  narrowest core for the SRAM rows %9.2f um" $min_core_width]
puts $report [format "  utilization                     %10.2f %%  (target %s %%)" $achieved $::env(UTILIZATION_TARGET)]
close $report
puts "Outline ($source): die $::env(DIE_AREA), core $::env(CORE_AREA), utilization [format %.2f $achieved]%"
