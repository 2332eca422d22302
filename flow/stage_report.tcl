# Setup and hold at each corner, the cell count and the clock trees of a
# stage, into REPORTS_DIR/STAGE_summary.rpt. The hooks set ::stage first.
set report $::env(REPORTS_DIR)/${::stage}_summary.rpt
set block [ord::get_db_block]

set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[regexp {^(BUF|HB)} [$master getName]]} {
    incr buffers
  }
}

set out [open $report w]
puts $out [format "%-28s %d" "placed cells" $cells]
puts $out [format "%-28s %d" "  buffers" $buffers]
foreach corner {slow fast} {
  foreach {check delay} {setup max hold min} {
    set failing [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max 0]
    set worst [find_timing_paths -path_delay $delay -corner $corner -group_path_count 1 -sort_by_slack]
    set tns 0.0
    foreach path $failing {
      set tns [expr {$tns + [get_property $path slack]}]
    }
    puts $out [format "%-28s WNS %8.1f ps  TNS %10.1f ps  %6d failing" "$check, $corner" \
      [get_property [lindex $worst 0] slack] $tns [llength $failing]]
  }
}
close $out

foreach corner {slow fast} {
  set out [open $report a]
  puts $out "\nclocks at the $corner corner"
  close $out
  report_clock_latency -corner $corner -digits 1 >> $report
  report_clock_skew -setup -corner $corner -digits 1 >> $report
  report_clock_skew -hold -corner $corner -digits 1 >> $report
}
puts [exec cat $report]
