# Scan chain plan

# Report the chains that the planner forms, one clock each
set_dft_config -max_chains 8 -clock_mixing no_mix
report_dft_plan
