# Hand-off views

set stage $::env(VIEWS_STAGE)
set corner $::env(VIEWS_CORNER)
set write $::env(VIEWS_WRITE)
set views $::env(VIEWS_DIR)
set design $::env(DESIGN_NAME)
set spef $views/${design}_$corner.spef
puts "write_views: $write views from $stage.odb at the $corner corner"

# Read one corner and the database
# A session with several corners gives every timing view the slow corner's clock-to-output.
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_db $::env(RESULTS_DIR)/$stage.odb

# Find signal routing
set routed 0
foreach net [[ord::get_db_block] getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        set routed 1
        break
    }
}

# Annotate the parasitics
if {$routed && $write eq "timing"} {
    puts "write_views: extracting with [file tail $::env(VIEWS_RCX)]"
    define_process_corner -ext_model_index 0 $corner
    extract_parasitics -ext_model_file $::env(VIEWS_RCX)
    puts "write_views: capacitance times $::env(VIEWS_CAP) at the $corner corner"
    adjust_rc -cc_factor $::env(VIEWS_CAP) -gndc_factor $::env(VIEWS_CAP)
    write_spef $spef
    read_spef $spef
} elseif {$routed} {
    read_spef $spef
} elseif {$stage eq "6_final"} {
    error "write_views: $stage.odb has no signal routing"
} else {
    puts "write_views: SKIP extraction, $stage is not routed, so no SPEF is written and the\
        timing uses placement estimates (trial views only)"
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# Read the func constraints
# After the clock tree, rpe.sdc propagates the clocks and counts the port budgets from the
# registers' mean clock arrival.
set ::clock_tree_built [expr {[string index $stage 0] >= 4}]
read_sdc $::env(VIEWS_SDC)

# Write the views
if {$write eq "timing"} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    puts "write_views: wrote ${design}_$corner.lib"
} else {
    # Write the constraints as read
    write_sdc -no_timestamp $views/$design.sdc

    # Write the netlist without fill and decap cells
    # Cells with no signal pin are left out. The antenna diodes stay, because the SPEF names their
    # pins.
    set physical {}
    foreach library [[ord::get_db] getLibs] {
        foreach master [$library getMasters] {
            set signal 0
            foreach mterm [$master getMTerms] {
                if {[$mterm getSigType] ni {POWER GROUND}} {
                    set signal 1
                }
            }
            if {!$signal} {
                lappend physical [$master getName]
            }
        }
    }
    puts "write_views: leaving out [join $physical {, }]"
    write_verilog -remove_cells $physical $views/$design.v

    # Write the abstract
    # Each layer that the block uses is covered whole, which leaves TopMetal2 free for the top level.
    write_abstract_lef -bloat_occupied_layers $views/$design.lef
    puts "write_views: wrote $design.sdc, $design.v and $design.lef"
}
