# SETUP PATHS FOR THE CLASS TABLE
# Writes every setup endpoint within PATH_CLASSES_LIMIT ps of failing at the
# slow corner, worst path first, for scripts/path_classes.py to sort into
# classes. Run through the stock flow's run target, which gives the corners
# and libraries, on the database PATH_CLASSES_ODB (a name in the results
# folder) with PATH_CLASSES_PARASITICS of placement, global_routing or a
# SPEF file.
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(PATH_CLASSES_ODB) [file rootname $::env(PATH_CLASSES_ODB)].sdc
set_thread_count $::env(NUM_CORES)

set report $::env(PATH_CLASSES_PATHS)
file delete -force $report

set parasitics $::env(PATH_CLASSES_PARASITICS)
if {$parasitics eq "placement" || $parasitics eq "global_routing"} {
  estimate_parasitics -$parasitics
} elseif {[file exists $parasitics]} {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
} else {
  error "path classes: no parasitics '$parasitics'"
}

report_checks -path_delay max -corner slow -group_path_count 1000000 -endpoint_path_count 1 \
  -slack_max $::env(PATH_CLASSES_LIMIT) -sort_by_slack -fields {fanout capacitance slew} -digits 1 \
  > $report
if {![file exists $report] || [file size $report] == 0} {
  error "path classes: no paths written"
}
