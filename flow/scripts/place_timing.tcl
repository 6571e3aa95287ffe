# Placed timing

# Load the placed design
# This stage times the trial placement with the repair that the clock-tree step would do, so
# that long RTL paths show while they are cheap to fix. The flow goes on from 3_place.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

# Report before repair
puts "Placed timing: before repair"
report_worst_slack -max -digits 3
report_tns -digits 3

# Repair slew, capacitance and setup
repair_design
repair_timing -setup -repair_tns 0 -max_passes 20
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# Report after repair
set report $::env(REPORTS_DIR)/3_6_place_timing.rpt
puts "Placed timing: after repair, report in $report"
report_worst_slack -max -digits 3
report_tns -digits 3
report_worst_slack -max -digits 3 > $report
report_tns -digits 3 >> $report
report_checks -path_group clk_core -group_path_count 40 -endpoint_path_count 1 -format end >> $report
report_checks -path_group clk_fabric -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_group asynchronous -group_path_count 5 -endpoint_path_count 1 -format end >> $report
report_checks -path_group clk_core -fields {fanout slew cap} -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
write_db $::env(RESULTS_DIR)/3_6_place_timing.odb
