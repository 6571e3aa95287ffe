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

# Cut a box around another, in microns
proc rpe_subtract_box {box hole} {
    lassign $box x1 y1 x2 y2
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
        return [list $box]
    }
    set pieces {}
    if {$hy1 > $y1} {
        lappend pieces [list $x1 $y1 $x2 $hy1]
    }
    if {$hy2 < $y2} {
        lappend pieces [list $x1 $hy2 $x2 $y2]
    }
    set band_y1 [expr {max($y1, $hy1)}]
    set band_y2 [expr {min($y2, $hy2)}]
    if {$hx1 > $x1} {
        lappend pieces [list $x1 $band_y1 $hx1 $band_y2]
    }
    if {$hx2 < $x2} {
        lappend pieces [list $hx2 $band_y1 $x2 $band_y2]
    }
    return $pieces
}

# Write the views
if {$write eq "timing"} {
    write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
    puts "write_views: wrote ${design}_$corner.lib"
} elseif {$write eq "constraints"} {
    # Write one mode's constraints as read
    set mode $::env(VIEWS_MODE)
    write_sdc -no_timestamp $views/${design}_$mode.sdc
    puts "write_views: wrote ${design}_$mode.sdc"
} else {
    # Write the functional constraints as read
    write_sdc -no_timestamp $views/${design}_func.sdc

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
    set lef $views/$design.lef
    write_abstract_lef -bloat_occupied_layers $lef

    # Open the keep-out below TopMetal1
    # The top level places its temperature sensor and process monitor in the keep-out, which holds
    # nothing of the block below TopMetal1, so the obstructions on Metal1 to Metal5 are cut around it.
    # TopMetal1 stays obstructed, because the block's supply straps cross the square.
    source $::env(RPE_FLOW_DIR)/scripts/common.tcl
    set keepout [rpe_keepout]
    set open_layers {Metal1 Metal2 Metal3 Metal4 Metal5}
    set handle [open $lef]
    set lines [split [read $handle] "\n"]
    close $handle
    set edited {}
    set in_obs 0
    set layer ""
    set cut 0
    foreach line $lines {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set in_obs 1
        } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
            set in_obs 0
        } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
        } elseif {$in_obs && $layer in $open_layers && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line \
                -> indent x1 y1 x2 y2]} {
            foreach piece [rpe_subtract_box [list $x1 $y1 $x2 $y2] $keepout] {
                lappend edited "${indent}RECT  [join $piece { }] ;"
            }
            incr cut
            continue
        } elseif {$in_obs && [regexp {^\s*(RECT|POLYGON)\s} $line] && $layer in $open_layers} {
            error "write_views: unexpected obstruction shape on $layer: $line"
        }
        lappend edited $line
    }
    if {$cut == 0} {
        error "write_views: $design.lef has no obstruction on [join $open_layers {, }]"
    }
    set handle [open $lef w]
    puts -nonewline $handle [join $edited "\n"]
    close $handle
    puts "write_views: cut $cut obstructions around the keep-out ([join $keepout { }])"
    puts "write_views: wrote ${design}_func.sdc, $design.v and $design.lef"
}
