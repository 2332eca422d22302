set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# SRAM CLOCK PINS
# The tree builder would put the macros on a tree of their own, clocked well
# ahead of the registers. Their clock pins are taken off here and hung on the
# register tree once it is built.
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] has no clock"
  }
  lappend ::sram_clock_pins [list [$inst getName] [$net getName]]
  $pin disconnect
}
puts "clock tree: [llength $::sram_clock_pins] SRAM clock pins taken off"

# CLOCK GATES
# Each gate moves to the middle of the registers that it drives, so that the
# tree below it stays short. Placement left some of them by their enable logic.
proc sink_centre {net} {
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set box [[$iterm getInst] getBBox]
    set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
    set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    incr count
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
}

set moved 0
set gates 0
set distance_before 0.0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  incr gates
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} {
    continue
  }
  set centre [sink_centre $net]
  if {$centre eq ""} {
    continue
  }
  lassign [$inst getLocation] x y
  set distance [expr {(abs($x - [lindex $centre 0]) + abs($y - [lindex $centre 1])) / double($dbu)}]
  set distance_before [expr {$distance_before + $distance}]
  if {$distance > 5.0} {
    $inst setLocation {*}$centre
    incr moved
  }
}
puts [format "clock tree: %d of %d clock gates moved to their registers, %.1f um apart on average before" \
  $moved $gates [expr {$distance_before / max(1, $gates)}]]

# A grade may name a stronger gate (CLOCK_GATE_CELL), which then drives the
# first level of its tree itself. ICGx1 drives 46 fF at most.
if {[info exists ::env(CLOCK_GATE_CELL)] && $::env(CLOCK_GATE_CELL) ne ""} {
  set gate_master [[ord::get_db] findMaster $::env(CLOCK_GATE_CELL)]
  if {$gate_master eq "NULL"} {
    error "clock tree: no cell $::env(CLOCK_GATE_CELL) in the libraries"
  }
  set swapped 0
  foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match ICG* $name] && $name ne $::env(CLOCK_GATE_CELL)} {
      $inst swapMaster $gate_master
      incr swapped
    }
  }
  puts "clock tree: $swapped clock gates changed to $::env(CLOCK_GATE_CELL)"
}
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement

# CLOCK WIRES
# The platform prices clock wires at 51 ohm/um, while the tree is routed on M5
# and above at about 19.
set_wire_rc -clock -layer M5
