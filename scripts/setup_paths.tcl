# Setup paths of one sign-off timing run, for comparing two releases
#
# Reads the libraries, database, parasitics and constraints that a sign-off timing folder's
# sta.tcl names, in one OpenROAD session of one corner and mode, and writes:
#   endpoints.tsv  the worst path's slack at each of the worst SETUP_PATHS_COUNT endpoints of
#                  each path group (endpoint, capture clock, or 'path delay' for a set_max_delay,
#                  and any check other than setup; slack in ns)
#   NAME.rpt       a full-clock-expanded setup report to each endpoint of SETUP_PATHS_ENDS
#                  (data pins) and of this run's own worst SETUP_PATHS_WORST endpoints of clk_core
# Environment: SETUP_PATHS_STA (sign-off's sta.tcl), SETUP_PATHS_OUT (folder),
# SETUP_PATHS_ENDS (data pins, may be empty), SETUP_PATHS_WORST, SETUP_PATHS_COUNT.

set sta_file $::env(SETUP_PATHS_STA)
set out $::env(SETUP_PATHS_OUT)
if {![file exists $sta_file]} {
    puts "setup_paths: FAIL no sign-off timing script $sta_file"
    exit 2
}

# Take the inputs from sign-off's own script, as it names them
set text [read [set handle [open $sta_file]]]
close $handle
namespace eval ::so {}
foreach name {libs odb spef sdc vars} {
    if {![regexp -line "^set ::so::$name (.*)\$" $text -> value]} {
        puts "setup_paths: FAIL $sta_file sets no ::so::$name"
        exit 2
    }
    set ::so::$name [eval list $value]
    if {$name in {libs sdc}} { set ::so::$name [lindex [set ::so::$name] 0] }
}
foreach {variable value} [lindex $::so::vars 0] { set ::env($variable) $value }
foreach file [concat $::so::libs [list $::so::odb $::so::spef] $::so::sdc] {
    if {![file exists $file]} {
        puts "setup_paths: FAIL $file, which $sta_file names, is missing"
        exit 2
    }
}
puts "setup_paths: [file dirname $sta_file]"

suppress_message STA 1212
foreach library $::so::libs { read_liberty $library }
read_db $::so::odb
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::so::spef] 1]
read_spef $::so::spef
sta::set_path_divider /
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
foreach file $::so::sdc { source $file }

# Worst endpoints of each group
set tsv [open $out/endpoints.tsv w]
set worst {}
foreach path [sta::find_timing_paths -path_delay max -group_path_count $::env(SETUP_PATHS_COUNT) \
                  -endpoint_path_count 1] {
    set pin [get_full_name [$path pin]]
    set clock [$path target_clk]
    set group [expr {$clock eq "NULL" ? "unclocked" : [get_name $clock]}]
    if {[$path is_path_delay]} {
        set group "path delay"
    } elseif {[$path check_role] ne "setup"} {
        append group " [$path check_role]"
    }
    set slack [expr {[$path slack] * 1e9}]
    puts $tsv "$pin\t$group\t[format %.4f $slack]"
    if {$group eq "clk_core"} { lappend worst [list $slack $pin] }
}
close $tsv
set worst [lmap entry [lrange [lsort -real -index 0 $worst] 0 [expr {$::env(SETUP_PATHS_WORST) - 1}]] {
    lindex $entry 1
}]
puts "setup_paths: wrote $out/endpoints.tsv"

# Reports to the endpoints asked for and to this run's worst
set index 0
foreach pin [lsort -unique [concat $::env(SETUP_PATHS_ENDS) $worst]] {
    set found [get_pins -quiet $pin]
    set name [regsub -all {[^A-Za-z0-9_.]} $pin _]
    if {$found eq ""} {
        puts "setup_paths: no pin $pin in this database"
        set handle [open $out/$name.rpt w]
        puts $handle "No pin $pin in this database"
        close $handle
        continue
    }
    report_checks -path_delay max -to $found -format full_clock_expanded -fields {slew cap fanout} \
        -digits 4 > $out/$name.rpt
    incr index
}
set handle [open $out/worst.txt w]
puts $handle [join $worst \n]
close $handle
puts "setup_paths: wrote $index reports"
exit 0
