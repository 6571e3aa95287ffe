# Port timing for the view comparison

set side $::env(COMPARE_SIDE)
set corner $::env(COMPARE_CORNER)
set views $::env(VIEWS_DIR)
set compare $::env(COMPARE_DIR)
set design $::env(DESIGN_NAME)
puts "compare_ports: $side side at the $corner corner"

# Read one corner
foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
}
read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)

# Read the routed block or the model in its wrapper
if {$side eq "block"} {
    foreach lef $::env(ADDITIONAL_LEFS) {
        read_lef $lef
    }
    read_verilog $views/$design.v
    link_design $design
    read_spef $views/${design}_$corner.spef
} elseif {$side eq "model"} {
    read_liberty $views/${design}_$corner.lib
    read_lef $views/$design.lef
    read_verilog $compare/${design}_top_$corner.v
    link_design ${design}_top
} else {
    error "compare_ports: unknown side '$side'"
}
read_sdc $compare/compare.sdc

# Check the clocks
if {[llength [get_clocks -quiet *]] != 2} {
    error "compare_ports: expected clocks clk_core and clk_fabric"
}

# Report each port against each clock
# Inputs give the setup and hold slack at zero input delay and outputs the latest and earliest
# arrival, so each figure is read off one path end.
set figures $compare/${side}_$corner.txt
set out [open $figures w]
set count 0
set clocks [get_clocks {clk_core clk_fabric}]
set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
foreach port [concat $inputs $outputs] {
    set name [get_full_name $port]
    set output [expr {[lsearch -exact $outputs $port] >= 0}]
    foreach clock $clocks {
        set clock_name [get_name $clock]
        foreach {delay figure} [expr {$output ? {max max min min} : {max setup min hold}}] {
            if {$output} {
                set ends [find_timing_paths -from $clock -to $port -path_delay $delay]
            } else {
                set ends [find_timing_paths -from $port -to $clock -path_delay $delay]
            }
            if {[llength $ends] == 0} {
                continue
            }
            set end [lindex $ends 0]
            if {$output} {
                set value [get_property [lindex [get_property $end points] end] arrival]
            } else {
                set value [get_property $end slack]
            }
            puts $out [format "%s %s %s %.5f" $name $clock_name $figure $value]
            incr count
        }
    }
}
close $out
puts "compare_ports: wrote $count figures to [file tail $figures]"
