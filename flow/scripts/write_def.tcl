# DEF for the layout picture

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PICTURE_STAGE).odb $::env(PICTURE_STAGE).sdc
write_def $::env(RESULTS_DIR)/$::env(PICTURE_STAGE).def
