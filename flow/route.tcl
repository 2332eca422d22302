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
# LOADS FAR FROM THE LINE BUFFERS' NETS
# Nets that reach line-buffer pins are routed by flow/sram_pin_route.tcl
# alone, which may lay them on M2 along the channels between the macros,
# where this stage's estimate has them on the layers of its own global
# route. A cell load on such a net far from its driver then reads a slew
# that the estimate does not foresee: on closing-fast-1, hold10956/A
# (176 um from its driver) read 262 ps here and 472 ps at sign-off, and
# hold10949/A (148 um) 253 and 351 ps, against 320 ps. Where the grade sets
# LINE_BUFFER_SPLIT_UM, each cell load farther than that from its net's
# driver gets a buffer beside the driver, so that the long wire is a net
# of its own, which the main router routes as this stage estimates it and
# repair_design below sizes. The line-buffer net keeps its driver and
# macro pins.
if {[info exists ::env(LINE_BUFFER_SPLIT_UM)] && $::env(LINE_BUFFER_SPLIT_UM) ne ""} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set reach [expr {$::env(LINE_BUFFER_SPLIT_UM) * $dbu}]
  set splits {}
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set driver ""
    set line_buffer_pins 0
    set loads {}
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      } elseif {[$master getName] eq "fakeram7_2048x39"} {
        incr line_buffer_pins
      } elseif {![$master isBlock]} {
        lappend loads $iterm
      }
    }
    if {$driver eq "" || $line_buffer_pins == 0 || [llength $loads] == 0} {
      continue
    }
    lassign [$driver getAvgXY] found dx dy
    if {!$found} {
      error "route: no place for the driver of [$net getName]"
    }
    set far {}
    foreach iterm $loads {
      lassign [$iterm getAvgXY] found lx ly
      if {!$found} {
        error "route: no place for a load of [$net getName]"
      }
      if {abs($lx - $dx) + abs($ly - $dy) > $reach} {
        lappend far "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
    }
    if {[llength $far] > 0} {
      lappend splits [list [$net getName] $far [expr {double($dx) / $dbu}] [expr {double($dy) / $dbu}]]
    }
  }
  global_route -start_incremental
  foreach split $splits {
    lassign $split name far x y
    set buffer [insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -load_pins [get_pins $far] \
      -location [list $x $y] -buffer_name line_buffer_split -net_name line_buffer_split]
    puts [format "route: %s: %s now behind %s at (%.1f, %.1f)" $name [join $far " "] \
      [get_full_name $buffer] $x $y]
  }
  detailed_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  puts "route: [llength $splits] line-buffer nets with loads over $::env(LINE_BUFFER_SPLIT_UM) um split"
}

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
