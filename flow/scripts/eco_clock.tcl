# Clock balance on sign-off's parasitics

source $::env(RPE_FLOW_DIR)/scripts/clock_procs.tcl

# Buffer each SRAM clock pin whose slew exceeds the tree's bound
# The SRAM clock lead can leave one buffer driving two SRAMs over several hundred microns of
# wire, which no size of buffer drives within the bound. A buffer beside the pin takes the wire.
set buffered 0
foreach instance [[ord::get_db_block] getInsts] {
    if {![[$instance getMaster] isBlock]} {
        continue
    }
    set pin [get_pins [$instance getName]/A_CLK]
    set slew [get_property $pin slew_max_rise]
    if {$slew <= $::env(RPE_CLOCK_SLEW)} {
        continue
    }
    lassign [[$instance findITerm A_CLK] getAvgXY] found x y
    incr buffered
    insert_buffer -load_pins $pin -buffer_cell sg13g2_buf_8 \
        -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
        -buffer_name eco_sram_clock_$buffered -net_name eco_sram_clock_net_$buffered
    [[$instance findITerm A_CLK] getNet] setSigType CLOCK
    puts [format "ECO clock: %s/A_CLK had %.3f ns of slew, buffered" [$instance getName] $slew]
}

# Pad the subtrees that routing left early
# The SRAMs keep their lead, so no subtree above one is padded whole.
set ::clock_pad_count 0
set ::clock_pad_prefix eco_clkpad
pad_early_subtrees $::env(RPE_BALANCE_CLOCK) $::env(ECO_SKEW_WINDOW) 6 {} 1
