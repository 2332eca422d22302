# Sourced before and after the final report.
if {![info exists ::straps_have_resistance]} {
  # SUPPLY STRAPS
  # The platform gives M8 and M9 no resistance, which stops the drop analysis,
  # so they take the extraction rules' values.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set ::straps_have_resistance 1
  return
}

# TIMING ON EXTRACTED WIRES
# The stock report reads the parasitics for one corner only.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set ::stage 6_final
source [file join [file dirname [info script]] stage_report.tcl]
