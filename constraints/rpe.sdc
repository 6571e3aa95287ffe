# Rail profile engine constraints

# Select the mode
# func.sdc and shift.sdc name their sign-off mode before they source this file. The flow reads it
# directly and gets func timing with the test controls free, so that shift paths get hold repair.
if {[info exists ::rpe_mode]} {
    set mode $::rpe_mode
    unset ::rpe_mode
} else {
    set mode flow
}
if {$mode ni {func shift flow}} {
    error "rpe.sdc: unknown mode '$mode'"
}

# Find ports and stop on a pattern that matches none
proc rpe_ports {patterns} {
    set found {}
    foreach pattern $patterns {
        set ports [get_ports -quiet $pattern]
        if {[llength $ports] == 0} {
            error "rpe.sdc: no port matches $pattern"
        }
        lappend found {*}$ports
    }
    return $found
}

# Find the registers of one clock by name and stop on an empty match
proc rpe_registers {what pattern clock} {
    set domain {}
    foreach cell [all_registers -clock $clock -cells] {
        dict set domain [get_full_name $cell] 1
    }
    set found {}
    foreach cell [get_cells -hierarchical -quiet $pattern] {
        if {[dict exists $domain [get_full_name $cell]]} {
            lappend found $cell
        }
    }
    if {[llength $found] == 0} {
        error "rpe.sdc: no $clock register matches $pattern ($what)"
    }
    return $found
}

# Clocks
if {$mode eq "shift"} {
    set core_period 40.0
    set fabric_period 40.0
} else {
    set core_period 8.474
    set fabric_period 16.0
}
create_clock -name clk_core -period $core_period [rpe_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [rpe_ports clk_fabric]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
    set_propagated_clock [all_clocks]
}

# On-chip variation
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# Test controls
set test_inputs [rpe_ports {scan_en test_mode}]
if {$mode eq "func"} {
    # Functional mode holds scan shift off.
    set_case_analysis 0 [rpe_ports scan_en]
    # Functional mode runs the reset synchronisers and clock gates as built.
    set_case_analysis 0 [rpe_ports test_mode]
} elseif {$mode eq "shift"} {
    # scan_en is left free, so that its paths to every scan enable are timed at the shift clock
    # against its input delay below, as are the functional paths that it selects between shifts.
    # Test mode bypasses the reset synchronisers and opens the clock gates for the whole test.
    set_case_analysis 1 [rpe_ports test_mode]
}

# Drivers and loads
set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.015 [all_outputs]

# Limit transitions
# The library allows 2.5 ns, which lets repair build fanout trees of the weakest buffer with
# over 1.5 ns of slew each (seen on the reset tree at trial placement). 0.75 ns keeps a stage
# of the 8.474 ns period usable.
set_max_transition 0.75 [current_design]

# Limit fanout
# The library gives no fanout limit, and the specification's is 8 on this kit.
set_max_fanout 8 [current_design]

# Reference the mean clock arrival
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set fabric [at_mean_arrival clk_fabric]

# Scan ports
# Chains 0 to 6 shift on clk_core and chain 7 on clk_fabric.
set core_scan_delay [expr {0.4 * $core_period}]
set fabric_scan_delay [expr {0.4 * $fabric_period}]
set core_scan_inputs [rpe_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [rpe_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set fabric_scan_inputs [rpe_ports {scan_in[7]}]
set fabric_scan_outputs [rpe_ports {scan_out[7]}]
set_input_delay {*}$core -max $core_scan_delay $core_scan_inputs
set_input_delay {*}$core -min 0.0 $core_scan_inputs
set_output_delay {*}$core -max $core_scan_delay $core_scan_outputs
set_output_delay {*}$core -min 0.0 $core_scan_outputs
set_input_delay {*}$fabric -max $fabric_scan_delay $fabric_scan_inputs
set_input_delay {*}$fabric -min 0.0 $fabric_scan_inputs
set_output_delay {*}$fabric -max $fabric_scan_delay $fabric_scan_outputs
set_output_delay {*}$fabric -min 0.0 $fabric_scan_outputs

# Test control ports
set_input_delay {*}$core -max $core_scan_delay $test_inputs
set_input_delay {*}$core -min 0.0 $test_inputs
if {$mode eq "flow"} {
    # The flow times the test controls at the func period, which a 10,000-sink enable tree cannot
    # meet, so it bounds their setup by the 24 ns that the shift mode leaves them (the 40 ns shift
    # period less the 40% input budget). Sign-off's shift mode times scan_en at the shift clock.
    set shift_control_bound [expr {0.6 * 40.0}]
    set_max_delay $shift_control_bound -from $test_inputs
    # scan_en is referenced to both clocks, as in the shift mode, so that the flow repairs its hold
    # to the flip-flops of each. The relation across the two func clocks is not one that the shift
    # clock has, so hold is not checked across them.
    set scan_enable [rpe_ports scan_en]
    set_input_delay {*}$fabric -max $fabric_scan_delay -add_delay $scan_enable
    set_input_delay {*}$fabric -min 0.0 -add_delay $scan_enable
    set_false_path -hold -from [get_clocks clk_core] -through $scan_enable -to [get_clocks clk_fabric]
    set_false_path -hold -from [get_clocks clk_fabric] -through $scan_enable -to [get_clocks clk_core]
    # test_mode is static for a whole test and held in both sign-off modes, so it has no hold
    # relation to clk_fabric.
    set_false_path -hold -from [rpe_ports test_mode] -to [get_clocks clk_fabric]
} else {
    # In shift the tester pulses both clocks together, so scan_en is given against clk_core alone
    # and reaches chain 7's enables on clk_fabric at the same edge. Given against clk_fabric as
    # well, it would count the 1.8 ns between the two trees' arrivals against hold.
    set_input_delay {*}$fabric -max $fabric_scan_delay -add_delay [rpe_ports test_mode]
    set_input_delay {*}$fabric -min 0.0 -add_delay [rpe_ports test_mode]
}

# Stream budgets
# In shift every stream port takes 40% of the shift period, as the scan ports do.
if {$mode eq "shift"} {
    set camera_delay $core_scan_delay
    set host_delay $fabric_scan_delay
    set meas_delay $core_scan_delay
} else {
    set camera_delay 3.4
    set host_delay 7.2
    set meas_delay 4.2
}

# Camera streams on clk_core
set camera_inputs [rpe_ports {cam_a_tdata[*] cam_a_tvalid cam_a_tlast cam_a_tuser cam_b_tdata[*] cam_b_tvalid cam_b_tlast cam_b_tuser}]
set camera_outputs [rpe_ports {cam_a_tready cam_b_tready}]
set_input_delay {*}$core -max $camera_delay $camera_inputs
set_input_delay {*}$core -min 0.0 $camera_inputs
set_output_delay {*}$core -max $camera_delay $camera_outputs
set_output_delay {*}$core -min 0.0 $camera_outputs

# Host stream on clk_fabric
set host_inputs [rpe_ports {host_tdata[*] host_tvalid host_tlast}]
set host_outputs [rpe_ports host_tready]
set_input_delay {*}$fabric -max $host_delay $host_inputs
set_input_delay {*}$fabric -min 0.0 $host_inputs
set_output_delay {*}$fabric -max $host_delay $host_outputs
set_output_delay {*}$fabric -min 0.0 $host_outputs

# Measurement stream on clk_core
set meas_inputs [rpe_ports meas_tready]
set meas_outputs [rpe_ports {meas_tdata[*] meas_tvalid meas_tlast}]
set_input_delay {*}$core -max $meas_delay $meas_inputs
set_input_delay {*}$core -min 0.0 $meas_inputs
set_output_delay {*}$core -max $meas_delay $meas_outputs
set_output_delay {*}$core -min 0.0 $meas_outputs

# Resets
set resets [rpe_ports {rst_core_n rst_fabric_n}]
# The resets assert asynchronously and are released through reset synchronisers, so they have no
# input delay. The bound keeps their spread to the reset pins within one core period.
set_max_delay 8.0 -ignore_clock_latency -from $resets
# Reset assertion has no hold relation to either clock.
set_false_path -hold -from $resets

# Find the pins of registers by the library pin's name
proc rpe_register_pins {registers pin} {
    set pins [get_pins -quiet -of_objects $registers -filter "lib_pin_name == $pin"]
    if {[llength $pins] == 0} {
        error "rpe.sdc: no $pin pin on the registers given"
    }
    return $pins
}

# Synchronisers
# The bounds end at the first stages' data pins, so that scan_en's paths to their scan enables
# are timed at the shift clock like every other flip-flop's.
set core_sync_first [rpe_register_pins [rpe_registers "synchroniser first stages" {*sync*/meta_q*} clk_core] D]
set fabric_sync_first [rpe_register_pins [rpe_registers "synchroniser first stages" {*sync*/meta_q*} clk_fabric] D]
# Each rpe_sync first stage samples a signal of the other clock, such as a bit of a host FIFO Gray
# pointer. The bound keeps a pointer's bits within one core period of each other, so the second
# stage sees at most one of them change.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_fabric] -to $core_sync_first
# The synchroniser takes the place of a hold relation between the clocks.
set_false_path -hold -from [get_clocks clk_fabric] -to $core_sync_first
# The read pointer and status bits cross back to the fabric clock under the same bound.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to $fabric_sync_first
# The synchroniser takes the place of a hold relation between the clocks.
set_false_path -hold -from [get_clocks clk_core] -to $fabric_sync_first

# Host FIFO write-side reset
set write_side_reset [rpe_register_pins \
    [rpe_registers "host FIFO write-side reset synchroniser" {u_host_fifo*write_side_reset*} clk_fabric] RESET_B]
# A core reset clears both stages at once, and they release the write side on clk_fabric, so the
# arrival has no relation to clk_fabric. The bound keeps it within one core period, as for the
# reset pins.
set_max_delay 8.0 -ignore_clock_latency -from [get_clocks clk_core] -to $write_side_reset
set_false_path -hold -from [get_clocks clk_core] -to $write_side_reset

# Host FIFO words
set fifo_words [rpe_registers "host FIFO words" {u_host_fifo/*memory*} clk_fabric]
# A word and the write pointer that announces it change on the same clk_fabric edge. The pointer
# crosses through a two-stage synchroniser, so the core side loads the word no sooner than the
# third clk_core edge after that edge, more than two core periods later. The bound of one core
# period keeps the word settled well before then.
set_max_delay 8.0 -ignore_clock_latency -from $fifo_words -to [get_clocks clk_core]
# The read side never samples a word in the cycles around its write.
set_false_path -hold -from $fifo_words -to [get_clocks clk_core]
