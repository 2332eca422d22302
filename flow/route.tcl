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
set_max_fanout 96 [current_design]
repair_design -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Timing on the global routes.
set ::stage 5_1_grt
source [file join [file dirname [info script]] stage_report.tcl]
