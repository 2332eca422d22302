# SLEW AFTER HOLD REPAIR
# The stock stage repairs slew before it repairs hold, and the hold buffers
# that it adds are not checked again: on route-4 one BUFx2 drove three SRAM
# inputs over 239 um at 0.37 ns after extraction, against the library's
# 0.32 ns. Slew is repaired once more on the global routes, and the moved
# cells' nets are routed again.
repair_design -slew_margin $::env(SLEW_MARGIN)
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Timing on the global routes.
set ::stage 5_1_grt
source [file join [file dirname [info script]] stage_report.tcl]
