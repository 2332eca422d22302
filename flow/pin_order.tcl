proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {[$die xMax] / double($dbu)}]
set die_height [expr {[$die yMax] / double($dbu)}]
set core [$block getCoreArea]
set core_top [expr {[$core yMax] / double($dbu)}]
set pitch 0.192

# PIN GROUPS
# Each group is laid out from its start in the order written: west and east
# edges from north to south, the north edge from west to east.
set axi_write [concat axi_awvalid axi_awready [bus axi_awaddr 0 15] \
  axi_wvalid axi_wready [bus axi_wstrb 0 3] [bus axi_wdata 0 31] \
  axi_bvalid axi_bready [bus axi_bresp 0 1]]
set axi_read [concat axi_arvalid axi_arready [bus axi_araddr 0 15] \
  axi_rvalid axi_rready [bus axi_rresp 0 1] [bus axi_rdata 0 31] irq]
set clocks {rst_n clk ctrl_clk ctrl_rst_n scan_en}

set west_pins [concat meta_in_valid [bus meta_in_data 0 127] {{}} \
  pix_in_valid pix_in_frame_start pix_in_line_start [bus pix_in_data 0 23]]
set east_pins [concat meta_out_valid [bus meta_out_data 0 127] {{}} \
  pix_out_valid pix_out_frame_start pix_out_line_start [bus pix_out_data 0 39] \
  [bus pix_out_conf 0 23]]
set centre_pins [concat $axi_write {{}} $clocks {{}} $axi_read]

# WEST AND EAST EDGES
# The metadata pipe runs along the north side of the band, so its pins start
# just below the core's top. An empty name leaves a gap of ten pitches.
proc place_column {pins layer x top pitch} {
  set y $top
  foreach pin $pins {
    if {$pin eq ""} {
      set y [expr {$y - 10 * $pitch}]
      continue
    }
    place_pin -pin_name $pin -layer $layer -location [list $x $y] -force_to_die_boundary
    set y [expr {$y - $pitch}]
  }
}

place_column $west_pins M4 0 [expr {$core_top - 3.0}] $pitch
place_column $east_pins M4 $die_width [expr {$core_top - 3.0}] $pitch

# NORTH EDGE
# AXI, clocks and resets sit at the centre, above the register file.
set centre_width [expr {([llength $centre_pins] + 18) * $pitch}]
set x [expr {($die_width - $centre_width) / 2.0}]
foreach pin $centre_pins {
  if {$pin eq ""} {
    set x [expr {$x + 10 * $pitch}]
    continue
  }
  place_pin -pin_name $pin -layer M5 -location [list $x $die_height] -force_to_die_boundary
  set x [expr {$x + $pitch}]
}

# Chain i is stitched through the i-th eighth of the strip, from west to east,
# so its input sits near the west end of that eighth and its output near the
# east end. A fifth of an eighth in from each end keeps chains 3 and 4 clear of
# the centre group.
set eighth [expr {$die_width / 8.0}]
for {set chain 0} {$chain < 8} {incr chain} {
  set scan_in_x [expr {($chain + 0.2) * $eighth}]
  set scan_out_x [expr {($chain + 0.8) * $eighth}]
  place_pin -pin_name "scan_in\[$chain\]" -layer M5 -location [list $scan_in_x $die_height] \
    -force_to_die_boundary
  place_pin -pin_name "scan_out\[$chain\]" -layer M5 -location [list $scan_out_x $die_height] \
    -force_to_die_boundary
}

# Every signal port must be in a group above.
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    lappend unplaced [$bterm getName]
  }
}
if {[llength $unplaced] > 0} {
  error "ports without a place in the pin order: [lrange $unplaced 0 9]"
}
