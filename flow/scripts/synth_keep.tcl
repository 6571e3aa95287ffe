# Hierarchy kept through synthesis

# Mark the plan's units and wrappers
# The slang front end gives every instance its own module (rpe_sync$rpe.u_host_fifo.u_wr_gray_sync),
# so the modules are marked by name pattern before synthesis flattens the rest.
foreach module {
    rpe_stripe_front rpe_candidate_net rpe_rail_memory rpe_residual rpe_pose_filter rpe_window_gen
    rpe_host_rx rpe_async_fifo rpe_config rpe_meas_tx
    rpe_sram_512x32 rpe_sram_256x64 rpe_sync rpe_clock_gate
} {
    setattr -mod -set keep_hierarchy 1 "$module\$*"
}
