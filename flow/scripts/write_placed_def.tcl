# Placed DEF for the layout picture

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
write_def $::env(RESULTS_DIR)/3_place.def
