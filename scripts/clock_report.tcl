# Clock tree report

# Stop with the verdict line
proc fail {reason} {
    puts "clock-report: FAIL ($reason)"
    exit 1
}

# Give the least, mean and greatest arrival and their spread
proc spread {times} {
    if {[llength $times] == 0} {
        return {- - - -}
    }
    set sorted [lsort -real $times]
    set least [lindex $sorted 0]
    set greatest [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    return [lmap time [list $least $mean $greatest [expr {$greatest - $least}]] {format %.3f $time}]
}

# Check the settings and files
foreach name {CLOCK_ODB CLOCK_SDC CLOCK_LIBS CLOCK_CORNER CLOCK_REPORT FLOW_HOME} {
    if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
        fail "$name is not set"
    }
}
set rc_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
set spef [expr {[info exists ::env(CLOCK_SPEF)] ? $::env(CLOCK_SPEF) : ""}]
foreach file [list $::env(CLOCK_ODB) $::env(CLOCK_SDC) $rc_file {*}$::env(CLOCK_LIBS) {*}$spef] {
    if {![file readable $file]} {
        fail "cannot read $file"
    }
}

# Load the corner's libraries and the database
puts "clock-report: reading $::env(CLOCK_ODB) at the $::env(CLOCK_CORNER) corner"
foreach lib $::env(CLOCK_LIBS) {
    if {[catch {read_liberty $lib} message]} {
        fail "read_liberty $lib: $message"
    }
}
if {[catch {read_db $::env(CLOCK_ODB)} message]} {
    fail "read_db: $message"
}

# Delay one clock pin to show a check failing
# CLOCK_DELAY_SRAM names an SRAM (pin A_CLK) and CLOCK_DELAY_REGISTER a flip-flop (pin CLK). The
# delay cells are placed on the clock pin, so the estimate adds no wire ahead of them.
foreach {variable pin_name} {CLOCK_DELAY_SRAM A_CLK CLOCK_DELAY_REGISTER CLK} {
    set delayed [expr {[info exists ::env($variable)] ? $::env($variable) : ""}]
    if {$delayed eq ""} {
        continue
    }
    set instance [[ord::get_db_block] findInst $delayed]
    if {$instance eq "NULL" || [$instance findITerm $pin_name] eq "NULL"} {
        fail "no instance $delayed with a clock pin $pin_name"
    }
    lassign [[$instance findITerm $pin_name] getAvgXY] found x y
    set location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    set stages [expr {[info exists ::env(CLOCK_DELAY_STAGES)] ? $::env(CLOCK_DELAY_STAGES) : 4}]
    for {set stage 0} {$stage < $stages} {incr stage} {
        insert_buffer -load_pins [get_pins $delayed/$pin_name] -buffer_cell sg13g2_dlygate4sd3_1 \
            -location $location -buffer_name clock_report_delay
    }
    puts "clock-report: inserted $stages sg13g2_dlygate4sd3_1 ahead of $delayed/$pin_name"
}

# Read the constraints with the tree built
# rpe.sdc propagates the clocks only when ::clock_tree_built is set, as after the clock-tree step.
set ::clock_tree_built 1
if {[catch {source $::env(CLOCK_SDC)} message]} {
    fail "reading $::env(CLOCK_SDC): $message"
}

# Estimate or read the parasitics
source $rc_file
if {$spef eq ""} {
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    read_spef $spef
    set parasitics "read from $spef"
}

# List the SRAM masters
set sram_masters {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master isBlock]} {
            lappend sram_masters [$master getName]
        }
    }
}

# Measure the late arrival of the rising edge at every clock pin
puts "clock-report: measuring clock arrivals"
set faults {}
set register_arrival {}
set register_times {}
set sram_arrival {}
set sram_clock {}
set sram_instances {}
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
    dict set register_times $clock {}
    dict set sram_times $clock {}
    foreach pin [all_registers -clock $clock -clock_pins] {
        set instance [get_cells -of_objects $pin]
        set name [get_full_name $instance]
        set time [get_property $pin arrival_max_rise]
        if {![string is double -strict $time] || abs($time) > 1e6} {
            lappend faults "no arrival at [get_full_name $pin]"
            continue
        }
        if {[get_property $instance ref_name] in $sram_masters} {
            dict set sram_arrival $name $time
            dict set sram_clock $name $clock
            dict set sram_instances $name $instance
            dict lappend sram_times $clock $time
        } else {
            dict set register_arrival $name $time
            dict lappend register_times $clock $time
        }
    }
}

# Tabulate each clock
# CLOCK_SKEW_LIMIT holds a bound in ns on the registers' skew of each clock that it names.
set skew_limits [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : ""}]
set lines {}
lappend lines "Clock tree report: [file tail $::env(CLOCK_ODB)], $::env(CLOCK_CORNER) corner, parasitics $parasitics"
lappend lines "Arrival is the late arrival of the rising clock edge at the pin, in ns."
lappend lines ""
lappend lines [format "%-10s %9s %8s %8s %8s %5s %8s %8s %8s %8s %8s" "" "" Register "" "" "" SRAM "" "" "" "Skew with"]
lappend lines [format "%-10s %9s %8s %8s %8s %5s %8s %8s %8s %8s %8s" Clock Registers min mean max SRAMs min mean max Skew SRAMs]
foreach clock [dict keys $register_times] {
    set registers [dict get $register_times $clock]
    set srams [dict get $sram_times $clock]
    if {[llength $registers] == 0} {
        lappend faults "no register clock pin on $clock"
    }
    lassign [spread $registers] least mean greatest skew
    lassign [spread $srams] sram_least sram_mean sram_greatest
    set skew_all [lindex [spread [concat $registers $srams]] 3]
    lappend lines [format "%-10s %9d %8s %8s %8s %5d %8s %8s %8s %8s %8s" $clock [llength $registers] \
        $least $mean $greatest [llength $srams] $sram_least $sram_mean $sram_greatest $skew $skew_all]
    if {[dict exists $skew_limits $clock] && $skew > [dict get $skew_limits $clock]} {
        lappend faults "$clock skew $skew ns over its registers exceeds [dict get $skew_limits $clock] ns"
    }
}

# Find the clock gate, if any, that a register's clock passes
# The walk goes up through the tree's buffers and inverters to a gate's output or the clock port.
proc clock_gate_of {instance_name} {
    set instance [[ord::get_db_block] findInst $instance_name]
    if {$instance eq "NULL"} {
        set plain [string map {\\\[ \[ \\\] \]} $instance_name]
        set instance [[ord::get_db_block] findInst [string map {\[ \\\[ \] \\\]} $plain]]
    }
    if {$instance eq "NULL"} {
        fail "no register $instance_name in the database"
    }
    set iterm [$instance findITerm CLK]
    while {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        set driver [[$iterm getNet] getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set master [[[$driver getInst] getMaster] getName]
        if {$master eq $::clock_gate_cell} {
            return [[$driver getInst] getName]
        }
        if {![regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
            return ""
        }
        set iterm [[$driver getInst] findITerm A]
    }
    return ""
}

# Group the registers by unit and clock gate
set clock_gate_cell sg13g2_slgcp_1
set group_times [dict create]
set gate_times [dict create]
dict for {name time} $register_arrival {
    set unit [lindex [split $name "./"] 0]
    set gate [clock_gate_of $name]
    dict lappend group_times [list $unit [expr {$gate eq "" ? "free" : "gated"}]] $time
    if {$gate ne ""} {
        dict lappend gate_times $gate $time
    }
}
lappend lines ""
lappend lines [format "%-16s %-6s %9s %8s %8s %8s %8s" Unit Clock Registers min mean max Spread]
foreach group [lsort [dict keys $group_times]] {
    set times [dict get $group_times $group]
    lappend lines [format "%-16s %-6s %9d %8s %8s %8s %8s" {*}$group [llength $times] {*}[spread $times]]
}

# List the gates whose registers are clocked earliest and latest
set gate_means {}
foreach gate [dict keys $gate_times] {
    lappend gate_means [list $gate [lindex [spread [dict get $gate_times $gate]] 1]]
}
set gate_means [lsort -real -index 1 $gate_means]
lappend lines ""
lappend lines [format "%-64s %9s %8s %8s %8s" "Clock gate, earliest and latest three" Registers min mean max]
set shown {}
foreach entry [concat [lrange $gate_means 0 2] [lrange $gate_means end-2 end]] {
    set gate [lindex $entry 0]
    if {$gate in $shown} {
        continue
    }
    lappend shown $gate
    set times [dict get $gate_times $gate]
    lappend lines [format "%-64s %9d %8s %8s %8s" $gate [llength $times] {*}[lrange [spread $times] 0 2]]
}

# Trace each SRAM's read data to the registers that capture it
set sram_count [dict size $sram_arrival]
if {$sram_count == 0} {
    lappend faults "no SRAM clock pin found"
} elseif {$sram_count < 6} {
    lappend faults "$sram_count SRAMs found, 6 expected"
}
lappend lines ""
lappend lines [format "%-28s %-10s %7s %8s %8s %7s  %s" SRAM Clock Arrival Captures Earliest Margin Result]
foreach name [lsort [dict keys $sram_arrival]] {
    set outputs [get_pins -of_objects [dict get $sram_instances $name] -filter "direction == output"]
    set captures {}
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
        set register [get_full_name [get_cells -of_objects $endpoint]]
        if {[dict exists $register_arrival $register]} {
            dict set captures $register [dict get $register_arrival $register]
        }
    }
    set time [dict get $sram_arrival $name]
    if {[dict size $captures] == 0} {
        lappend faults "$name has no capture register"
        lappend lines [format "%-28s %-10s %7.3f %8d %8s %7s  %s" $name [dict get $sram_clock $name] $time 0 - - FAIL]
        continue
    }
    set earliest [tcl::mathfunc::min {*}[dict values $captures]]
    set margin [expr {$earliest - $time}]
    set result [expr {$margin >= 0 ? "PASS" : "FAIL"}]
    if {$result eq "FAIL"} {
        lappend faults [format "%s clocked %.3f ns after its earliest capture register" $name [expr {-$margin}]]
    }
    lappend lines [format "%-28s %-10s %7.3f %8d %8.3f %7.3f  %s" $name [dict get $sram_clock $name] $time \
        [dict size $captures] $earliest $margin $result]
}

# Print and write the report
file mkdir [file dirname $::env(CLOCK_REPORT)]
set report [open $::env(CLOCK_REPORT) w]
foreach line $lines {
    puts $line
    puts $report $line
}
if {[llength $faults]} {
    set verdict "clock-report: FAIL ([join $faults {, }])"
} else {
    set verdict "clock-report: PASS"
}
puts $report $verdict
close $report
puts "clock-report: report in $::env(CLOCK_REPORT)"
puts $verdict
exit [expr {[llength $faults] ? 1 : 0}]
