# Timing on the global routes.
set ::stage 5_1_grt
source [file join [file dirname [info script]] stage_report.tcl]
