source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_2_sram.def
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SUPPLY CONNECTIONS
# A DEF carries no global connection rules, and fill added later needs them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# SRAM PIN NETS
# Their routes come from the first pass and stay as they are.
set sram_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    $net setDoNotTouch 1
    lappend sram_nets $net
  }
}
puts "detailed route: [llength $sram_nets] routed SRAM nets kept"

# KEEP-OUT PAST THE PIN VIAS
source [file join [file dirname [info script]] pin_keep_out.tcl]
set keep_outs [pin_keep_outs $block]
puts "detailed route: [llength $keep_outs] M4 keep-outs past the pin vias"

# GLOBAL AND DETAILED ROUTES
source $::env(FASTROUTE_TCL)
global_route
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_router_drc.rpt \
  -droute_end_iter 64 -verbose 1
foreach net $sram_nets {
  $net setDoNotTouch 0
}
foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}

# ROUTE SUMMARY
# The wiring and antenna checks see the whole route. The router's own count
# includes the M4 patches of the SRAM pin vias, which it takes for
# wrong-way wires off the grid.
set violations 0
set drc [open $::env(REPORTS_DIR)/5_2_route_router_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $drc
set out [open $::env(REPORTS_DIR)/5_2_route_summary.rpt w]
puts $out [format "%-28s %s" "router violations" $violations]
puts $out [format "%-28s %s" "wiring faults" [check_wiring]]
puts $out [format "%-28s %s" "antenna violations" [check_antennas]]
close $out
puts [exec cat $::env(REPORTS_DIR)/5_2_route_summary.rpt]

write_db $::env(RESULTS_DIR)/5_2_route.odb
