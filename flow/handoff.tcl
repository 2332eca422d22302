source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_DIR)
set design $::env(DESIGN_NAME)

# DESIGN AND PARASITICS
# The port budgets in the constraints count from the built tree, so the wires
# are read before the constraints and again after them, because set_load
# leaves the earlier reading out of date.
read_db $::env(HANDOFF_ODB)
read_spef $::env(HANDOFF_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(HANDOFF_SPEF)

# ABSTRACT, NETLIST AND CONSTRAINTS
if {$view eq "views"} {
  write_abstract_lef -bloat_occupied_layers $out/$design.lef
  write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
  write_sdc -map_hpins $out/$design.sdc
  exit
}

# TIMING MODEL
# Only one corner's libraries are loaded here, because with two loaded the
# fast model takes the slow clock-to-output.
if {[llength $::env(CORNERS)] != 1 || $view ne $::env(CORNERS)} {
  error "timing model for $view needs that corner alone, not CORNERS = $::env(CORNERS)"
}
report_checks -path_delay min_max -format end -group_path_count 5
write_timing_model -library_name ${design}_$view -cell_name $design $out/${design}_$view.lib
