source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
write_def $::env(RESULTS_DIR)/5_2_global.def
