# HOLD MARGIN AT THE LINE BUFFERS
# The SRAM nets are routed alone by flow/sram_pin_route.tcl, on M4 to M7,
# while this stage's global routes put some of them on long M2 runs among
# the other nets. On closing-5 the write net u_front.u_line_buffer._0711_
# had 57 um of M2 and 77.5 ps of wire delay at the fast corner on its
# global route, against 37.8 ps routed. Line-buffer inputs read up to
# 43.6 ps more hold slack on the global routes than on the extracted routes,
# almost all of it in the data wires, and bank inputs at most 10.4 ps
# (scripts/hold_estimate.tcl). The stage's repair therefore sees 44 ps more
# hold uncertainty at the line buffers' clock pins, and flow/route.tcl
# removes it before the stage's reports and constraints. On closing-5's
# tree this left every line-buffer input at 62 ps or more after routing,
# for 542 more buffers and 133 ps less setup slack at the line buffers
# (127 ps left at the slow corner). Scan links read up to 19 ps too much from the
# clock tree's estimate, and the ECO's swaps mend those.
set ::line_buffer_clocks {}
set line_buffer_inputs {}
foreach pin [get_pins -of_objects [get_cells -hierarchical -filter "ref_name == fakeram7_2048x39"] \
    -filter "direction == input"] {
  if {[get_property $pin lib_pin_name] eq "clk"} {
    lappend ::line_buffer_clocks $pin
  } else {
    lappend line_buffer_inputs $pin
  }
}
if {[llength $::line_buffer_clocks] == 0} {
  error "grt_hold: no line-buffer clock pins"
}

# A pin's uncertainty replaces its clock's, so the clock's own hold
# uncertainty is read back from the change in slack once the pins have none.
proc worst_hold {pins} {
  get_property [lindex [find_timing_paths -path_delay min -to $pins] 0] slack
}
set hold_slack [worst_hold $line_buffer_inputs]
set_clock_uncertainty -hold 0 $::line_buffer_clocks
set clock_uncertainty [expr {[worst_hold $line_buffer_inputs] - $hold_slack}]
set_clock_uncertainty -hold [expr {$clock_uncertainty + 44.0}] $::line_buffer_clocks
puts [format "grt_hold: %d line-buffer clock pins at %.1f ps of hold uncertainty" \
  [llength $::line_buffer_clocks] [expr {$clock_uncertainty + 44.0}]]
