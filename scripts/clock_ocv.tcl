source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(CLOCK_OCV_ODB) [file rootname $::env(CLOCK_OCV_ODB)].sdc
set_thread_count $::env(NUM_CORES)
estimate_parasitics -placement

set report $::env(CLOCK_OCV_REPORT)
set path_count $::env(CLOCK_OCV_PATHS)
set ocv_clock clk
set block [ord::get_db_block]
foreach corner {slow typ fast} {
  if {$corner ni $::env(CORNERS)} {
    error "clock ocv: the $corner corner is not loaded (CORNERS is $::env(CORNERS))"
  }
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count == 0} {
    return nan
  }
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  return [expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}]
}

proc mean {values} {
  if {[llength $values] == 0} {
    return nan
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

proc spread {values} {
  if {[llength $values] == 0} {
    return [list nan nan nan nan]
  }
  list [tcl::mathfunc::min {*}$values] [mean $values] [median $values] [tcl::mathfunc::max {*}$values]
}

# TREE LEVELS
# Walks each clock from its port through buffers, inverters and clock gates.
# A register's levels are the buffers and inverters from the port; below a
# gate they are counted from the gate's output.
proc clock_cell {name} {
  regexp {^(BUF|INV|HB|CKINV)} $name
}

array set levels {}
array set gated_levels {}
array set gate_levels {}
array set sram_levels {}
foreach clock_port {clk ctrl_clk} {
  set queue [list [list [[$block findBTerm $clock_port] getNet] 0 -1]]
  while {[llength $queue] > 0} {
    set queue [lassign $queue item]
    lassign $item net depth below
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin "[$inst getName]/[[$iterm getMTerm] getName]"
      if {[clock_cell $name]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [list [$output getNet] [expr {$depth + 1}] [expr {$below < 0 ? -1 : $below + 1}]]
          }
        }
      } elseif {[string match ICG* $name]} {
        if {[[$iterm getMTerm] getName] ne "CLK"} {
          continue
        }
        set gate_levels($pin) [list $clock_port $depth]
        set output [$inst findITerm GCLK]
        if {[$output getNet] ne "NULL"} {
          lappend queue [list [$output getNet] $depth 0]
        }
      } elseif {[$master isBlock]} {
        set sram_levels($pin) [list $clock_port $depth]
      } elseif {[$master isSequential]} {
        set levels($pin) [list $clock_port $depth]
        if {$below >= 0} {
          set gated_levels($pin) $below
        }
      }
    }
  }
}
if {[array size levels] == 0} {
  error "clock ocv: no register found on the clock trees"
}

# LATENCY
# Midway between early and late arrival of the rising clock at the pin, as
# the port budgets count it; early and late are kept for the OCV figures.
array set arrival_cache {}
proc clock_arrival {pin clock corner} {
  global arrival_cache
  set key "$pin,$clock,$corner"
  if {[info exists arrival_cache($key)]} {
    return $arrival_cache($key)
  }
  with_output_to_variable text [list report_arrival -scene $corner -digits 4 [get_pins $pin]]
  set head "($clock ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] != 2} {
    set arrival_cache($key) {}
  } else {
    set arrival_cache($key) [list $early $late]
  }
  return $arrival_cache($key)
}

proc midway {pin clock corner} {
  set times [clock_arrival $pin $clock $corner]
  if {$times eq ""} {
    return {}
  }
  expr {([lindex $times 0] + [lindex $times 1]) / 2.0}
}

# Rising-edge registers of a clock, without macros and clock gates.
proc clock_registers {clock} {
  set pins {}
  foreach pin [all_registers -rise_clock $clock -edge_triggered -clock_pins] {
    set cell [get_property [get_property $pin instance] ref_name]
    if {[string match ICG* $cell] || [string match fakeram* $cell]} {
      continue
    }
    lappend pins [get_full_name $pin]
  }
  return $pins
}

array set registers {}
foreach clock {clk ctrl_clk} {
  set registers($clock) [clock_registers $clock]
  if {[llength $registers($clock)] == 0} {
    error "clock ocv: $clock reaches no register"
  }
}

set out [open $report w]
puts $out "Clock trees of [file tail $::env(CLOCK_OCV_ODB)], placement parasitics; times in ps.\n"

puts $out "LATENCY (midway between early and late)"
puts $out [format "%-9s %-6s %-10s %6s %8s %8s %8s %8s %7s" clock corner sinks count min mean median max spread]
array set means {}
foreach clock {clk ctrl_clk} {
  foreach corner {slow typ fast} {
    set values {}
    foreach pin $registers($clock) {
      set time [midway $pin $clock $corner]
      if {$time ne ""} {
        lappend values $time
      }
    }
    set means($clock,$corner) [mean $values]
    lassign [spread $values] low average middle high
    puts $out [format "%-9s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f %7.1f" $clock $corner registers \
      [llength $values] $low $average $middle $high [expr {$high - $low}]]
    foreach {kind source} {gates gate_levels srams sram_levels} {
      set values {}
      foreach {pin entry} [array get $source] {
        if {[lindex $entry 0] ne $clock} {
          continue
        }
        set time [midway $pin $clock $corner]
        if {$time ne ""} {
          lappend values $time
        }
      }
      if {[llength $values] == 0} {
        continue
      }
      lassign [spread $values] low average middle high
      puts $out [format "%-9s %-6s %-10s %6d %8.1f %8.1f %8.1f %8.1f %7.1f" $clock $corner $kind \
        [llength $values] $low $average $middle $high [expr {$high - $low}]]
    }
  }
}

puts $out "\nLEVELS (buffers and inverters from the port; below a gate from its output)"
puts $out [format "%-9s %-18s %6s %5s %6s %6s %5s" clock sinks count min mean median max]
foreach clock {clk ctrl_clk} {
  foreach {kind source} {registers levels gates gate_levels srams sram_levels} {
    set values {}
    foreach {pin entry} [array get $source] {
      if {[lindex $entry 0] eq $clock} {
        lappend values [lindex $entry 1]
      }
    }
    if {[llength $values] == 0} {
      continue
    }
    lassign [spread $values] low average middle high
    puts $out [format "%-9s %-18s %6d %5d %6.1f %6.1f %5d" $clock $kind [llength $values] $low $average $middle $high]
  }
  set values {}
  foreach {pin below} [array get gated_levels] {
    if {[lindex $levels($pin) 0] eq $clock} {
      lappend values $below
    }
  }
  if {[llength $values] > 0} {
    lassign [spread $values] low average middle high
    puts $out [format "%-9s %-18s %6d %5d %6.1f %6.1f %5d" $clock "below gates" [llength $values] $low $average $middle $high]
  }
}

# OCV
# For each of the worst setup endpoints of the core clock at the slow corner:
# the late launch and early capture latency, and the CRPR credit. The
# margin lost is the launch's and the capture's half of their early-to-late
# spread, less the credit for the part they share. Paths from or to ports
# have no launch or capture register and are counted apart.
set ends [find_timing_paths -path_delay max -scenes slow -path_group $ocv_clock \
  -group_path_count $path_count -endpoint_path_count 1 -sort_by_slack]
if {[llength $ends] == 0} {
  error "clock ocv: no setup path of $ocv_clock at the slow corner"
}
proc register_clock_pin {inst} {
  foreach pin [get_pins -of_objects $inst] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  error "clock ocv: [get_full_name $inst] has no clock pin"
}

set rows {}
set skipped 0
foreach end $ends {
  set start [get_property $end startpoint]
  set capture_pin [get_property $end endpoint_clock_pin]
  if {[get_property $start is_port] || $capture_pin eq "" || $capture_pin eq "NULL"} {
    incr skipped
    continue
  }
  set launch_pin [register_clock_pin [get_property $start instance]]
  set launch_clock [get_name [get_property $end startpoint_clock]]
  set launch [clock_arrival [get_full_name $launch_pin] $launch_clock slow]
  set capture [clock_arrival [get_full_name $capture_pin] $ocv_clock slow]
  if {$launch eq "" || $capture eq ""} {
    error "clock ocv: no clock arrival at [get_full_name $launch_pin] or [get_full_name $capture_pin]"
  }
  lassign $launch launch_early launch_late
  lassign $capture capture_early capture_late
  set crpr [expr {[$end check_crpr] * 1e12}]
  set lost [expr {(($launch_late - $launch_early) + ($capture_late - $capture_early)) / 2.0 - $crpr}]
  lappend rows [list [get_property $end slack] $launch_late $capture_early $crpr $lost \
    [get_full_name $launch_pin] [get_full_name $capture_pin]]
}
if {[llength $rows] == 0} {
  error "clock ocv: none of the $path_count paths runs from register to register"
}

puts $out "\nOCV ON THE [llength $ends] WORST SETUP ENDPOINTS OF $ocv_clock, SLOW CORNER"
puts $out "[llength $rows] from register to register, $skipped from or to a port left out"
puts $out [format "%-26s %8s %8s %8s %8s" "" min mean median max]
foreach {label index} {"slack" 0 "launch latency, late" 1 "capture latency, early" 2 "CRPR credit" 3 "margin lost to OCV" 4} {
  set values [lmap row $rows { lindex $row $index }]
  lassign [spread $values] low average middle high
  puts $out [format "%-26s %8.1f %8.1f %8.1f %8.1f" $label $low $average $middle $high]
}
puts $out "\nworst ten by margin lost"
puts $out [format "%8s %8s %8s %7s %7s  %s" slack launch capture CRPR lost "launch -> capture"]
foreach row [lrange [lsort -real -decreasing -index 4 $rows] 0 9] {
  lassign $row slack launch capture crpr lost from to
  puts $out [format "%8.1f %8.1f %8.1f %7.1f %7.1f  %s -> %s" $slack $launch $capture $crpr $lost $from $to]
}

# PORT SKEW
# The registers that capture from an input or launch to an output, against
# the clock's mean arrival at every corner. The limit is 5% of the period or
# 30 ps, whichever is larger.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set inputs [lmap port [all_inputs] { if {[get_full_name $port] in $clock_ports} continue; set port }]
array set at_ports {}
foreach end [find_timing_paths -from $inputs -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_path_delay] || !([$end is_check] || [$end is_latch_check])} {
    continue
  }
  set at_ports([get_full_name [get_property $end endpoint_clock_pin]]) 1
}
set outputs {}
foreach end [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 1000000 -endpoint_path_count 1] {
  if {[$end is_output_delay]} {
    lappend outputs [get_property $end endpoint]
  }
}
if {[llength $outputs] > 0} {
  foreach pin [get_fanin -to $outputs -flat -startpoints_only] {
    set at_ports([get_full_name $pin]) 1
  }
}

puts $out "\nPORT SKEW (registers on port paths against the mean arrival)"
puts $out [format "%-9s %-6s %7s %8s %8s %8s  %s" clock corner count mean worst limit register]
foreach clock {clk ctrl_clk} {
  set period [get_property [get_clocks $clock] period]
  set limit [expr {max(0.05 * $period, 30.0)}]
  foreach corner {slow typ fast} {
    set worst -1.0
    set worst_pin ""
    set count 0
    foreach pin $registers($clock) {
      if {![info exists at_ports($pin)]} {
        continue
      }
      incr count
      set off [expr {abs([midway $pin $clock $corner] - $means($clock,$corner))}]
      if {$off > $worst} {
        set worst $off
        set worst_pin $pin
      }
    }
    if {$count == 0} {
      error "clock ocv: no register of $clock lies on a port path"
    }
    puts $out [format "%-9s %-6s %7d %8.1f %8.1f %8.1f  %s" $clock $corner $count $means($clock,$corner) \
      $worst $limit $worst_pin]
  }
}

# CLOCK SLEW
puts $out "\nCLOCK SLEW AT REGISTER PINS, TYPICAL CORNER (limit 60 ps)"
foreach clock {clk ctrl_clk} {
  set worst 0.0
  set worst_pin ""
  foreach pin $registers($clock) {
    with_output_to_variable text [list report_slews -scenes typ -digits 2 [get_pins $pin]]
    foreach value [regexp -all -inline {[0-9]+\.[0-9]+} [string range $text [string length $pin] end]] {
      if {$value > $worst} {
        set worst $value
        set worst_pin $pin
      }
    }
  }
  if {$worst_pin eq ""} {
    error "clock ocv: no slew read at the registers of $clock"
  }
  puts $out [format "%-9s %6.1f  %s" $clock $worst $worst_pin]
}
close $out
puts [exec cat $report]
