# The line buffers' hold margin of flow/grt_hold.tcl served the stage's
# repair only.
unset_clock_uncertainty -hold $::line_buffer_clocks

# SLEW AFTER HOLD REPAIR
# The stock stage repairs slew before it repairs hold, and the hold buffers
# that it adds are not checked again: on route-4 one BUFx2 drove three SRAM
# inputs over 239 um at 0.37 ns after extraction, against the library's
# 0.32 ns. Slew is repaired once more on the global routes, and the moved
# cells' nets are routed again.
#
# The scan enable's leaf nets drive up to 129 SE pins in a tight cluster.
# Their global-route estimate gave 0.24 ns at the far pins and extraction
# of the detailed routes 0.33 ns (route-5's first layout, 13 pins over).
# Nets of more than 96 loads are split here, which touches only those
# leaves and one net of 99 loads.
#
# The functional constraints hold scan_en at 0, and this timer then starts
# the scan enable's tree from an ideal edge, where the sign-off's timer
# propagates its slews (closing-2: one INVx1 leaf at 0.37 ns, 11 SE pins up to
# 0.386 ns, while this timer read 0.09 ns). The case analysis is lifted
# while slew is repaired and set again after it.
set_max_fanout 96 [current_design]
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin $::env(SLEW_MARGIN)
set_case_analysis 0 [get_ports scan_en]
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Timing on the global routes.
set ::stage 5_1_grt
source [file join [file dirname [info script]] stage_report.tcl]
