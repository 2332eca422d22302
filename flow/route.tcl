# Sourced after global and after detailed routing. Timing is summed up on the
# global routes, and the detailed routes are counted by the router's checker.
set block [ord::get_db_block]
set routed [expr {[[$block findNet clk] getWire] ne "NULL"}]

if {!$routed} {
  set ::stage 5_1_grt
  source [file join [file dirname [info script]] stage_report.tcl]
  return
}

# DETAILED ROUTES
set violations 0
set drc [open $::env(REPORTS_DIR)/5_route_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $drc
set faults [check_wiring]
set out [open $::env(REPORTS_DIR)/5_2_route_summary.rpt w]
puts $out [format "%-28s %s" "router violations" $violations]
puts $out [format "%-28s %s" "wiring faults" $faults]
puts $out [format "%-28s %s" "antenna violations" [check_antennas]]
close $out
puts [exec cat $::env(REPORTS_DIR)/5_2_route_summary.rpt]
