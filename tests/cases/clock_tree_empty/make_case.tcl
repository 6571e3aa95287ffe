# Empty clock tree case

# Check the settings
foreach name {CASE_ODB CASE_PORT CASE_OUTPUT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        puts "make_case: $name is not set"
        exit 1
    }
}

# Cut every load from the port's net
# The net and the port stay, so the picture must stop on the tree and not on a missing port.
read_db $::env(CASE_ODB)
set block [ord::get_db_block]
set net [[$block findBTerm $::env(CASE_PORT)] getNet]
set cut 0
foreach iterm [$net getITerms] {
    $iterm disconnect
    incr cut
}
if {$cut == 0} {
    puts "make_case: $::env(CASE_PORT) drives no pins in $::env(CASE_ODB)"
    exit 1
}

file mkdir [file dirname $::env(CASE_OUTPUT)]
write_db $::env(CASE_OUTPUT)
puts "make_case: cut $cut pins from [$net getName], wrote $::env(CASE_OUTPUT)"
