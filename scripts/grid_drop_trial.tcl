# INPUTS
foreach name {GRID_TRIAL_PDN GRID_TRIAL_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "grid drop trial: $name is not set"
  }
}
foreach net {VDD VSS} {
  set sources [file join $::env(GRID_TRIAL_DIR) sources_$net.txt]
  if {![file isfile $sources] || [file size $sources] == 0} {
    error "grid drop trial: $sources is missing or empty"
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc

# GRID AGAIN
pdngen -ripup
source $::env(GRID_TRIAL_PDN)
pdngen

# DROP
# A flat input activity and the slow corner serve to compare grids on one
# placement; the sign-off's own analysis gives the drop of record.
set_power_activity -input -activity 0.2
foreach net {VDD VSS} {
  analyze_power_grid -net $net -corner slow \
    -vsrc [file join $::env(GRID_TRIAL_DIR) sources_$net.txt]
}
