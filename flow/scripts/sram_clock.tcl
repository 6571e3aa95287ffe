# SRAM clock lead

# Lead wanted at each SRAM clock pin
# The tree builder balances each SRAM clock pin against the registers with a chain of delay
# buffers, which left the pins up to 0.15 ns after the registers that capture their read data.
# Delay buffers that clock SRAMs alone are removed, nearest the pin first, until each SRAM leads
# its earliest capture register by this much at the slow corner. An earlier SRAM clock also eases
# the hold at the SRAM inputs.
set ::sram_clock_lead 0.10

# Find the SRAMs
set sram_pins {}
foreach instance [[ord::get_db_block] getInsts] {
    if {[[$instance getMaster] isBlock]} {
        lappend sram_pins [$instance findITerm A_CLK]
    }
}
if {[llength $sram_pins] != 6} {
    error "sram_clock.tcl: [llength $sram_pins] SRAM clock pins found, 6 expected"
}

# Measure how far an SRAM clock pin leads its capture registers
proc sram_lead {clock_pin} {
    set name [[$clock_pin getInst] getName]
    set outputs [get_pins -of_objects [get_cells $name] -filter "direction == output"]
    set earliest ""
    foreach endpoint [get_fanout -from $outputs -endpoints_only -flat] {
        set register [get_full_name [get_cells -of_objects $endpoint]]
        set register_clock [get_pins -quiet $register/CLK]
        if {[llength $register_clock] == 0} {
            continue
        }
        set arrival [get_property $register_clock arrival_max_rise]
        if {$earliest eq "" || $arrival < $earliest} {
            set earliest $arrival
        }
    }
    if {$earliest eq ""} {
        error "sram_clock.tcl: $name has no capture register"
    }
    return [expr {$earliest - [get_property [get_pins $name/A_CLK] arrival_max_rise]}]
}

# List the clock pins that a buffer reaches through other buffers
proc buffer_sinks {instance} {
    set sinks {}
    foreach output [$instance getITerms] {
        if {![$output isOutputSignal]} {
            continue
        }
        foreach sink [[$output getNet] getITerms] {
            if {![$sink isInputSignal]} {
                continue
            }
            set load [$sink getInst]
            if {[string match *delaybuf_* [$load getName]] || [string match *clkbuf_* [$load getName]]} {
                lappend sinks {*}[buffer_sinks $load]
            } else {
                lappend sinks $sink
            }
        }
    }
    return $sinks
}

# Find the delay buffer nearest an SRAM clock pin that clocks SRAMs alone
proc sram_delay_buffer {clock_pin} {
    set net [$clock_pin getNet]
    while {$net ne "NULL"} {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            return ""
        }
        set instance [$driver getInst]
        if {![string match *delaybuf_* [$instance getName]]} {
            return ""
        }
        set only_srams 1
        foreach sink [buffer_sinks $instance] {
            if {![[[$sink getInst] getMaster] isBlock]} {
                set only_srams 0
            }
        }
        if {$only_srams} {
            return $instance
        }
        set net [[$instance findITerm A] getNet]
    }
    return ""
}

# Remove delay buffers until every SRAM leads
for {set round 1} {$round <= 8} {incr round} {
    estimate_parasitics -placement
    set removals {}
    foreach clock_pin $sram_pins {
        set lead [sram_lead $clock_pin]
        puts [format "SRAM clock: round %d, %s leads its capture registers by %.3f ns" \
            $round [[$clock_pin getInst] getName] $lead]
        if {$lead >= $::sram_clock_lead} {
            continue
        }
        set buffer [sram_delay_buffer $clock_pin]
        if {$buffer ne "" && [$buffer getName] ni $removals} {
            lappend removals [$buffer getName]
        }
    }
    if {[llength $removals] == 0} {
        break
    }
    puts "SRAM clock: removing [join $removals {, }]"
    remove_buffers {*}[get_cells $removals]
}
