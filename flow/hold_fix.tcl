# HOLD ON EXTRACTED WIRES
# The nets of the SRAM pins are routed after hold repair, by a router that
# does not time them, and a few SRAM data inputs lose up to 25 ps of hold
# there. The routes stay as they are: the cells of each failing path are
# swapped for their RVT twins, which have the same pins and outline, and
# the nearer of the two clock buffers before a failing SRAM that is not
# SLVT yet for its SLVT twin, which moves the macro's capture edge earlier
# for all its inputs. Where every data cell of a path is RVT already, the
# nearest of the three clock cells before the launching flop that is not
# RVT yet takes its RVT twin (closing-4: a station flop and inverter, both
# RVT, left an SRAM input 3.0 ps short). Its other flops launch later too,
# and the next round catches any hold miss that this makes at their
# inputs. The wires are those of the sign-off's extraction, so the margin
# holds at sign-off too.
set hold_margin 10.0

# An RVT twin drives more weakly: on route-4 a BUFx2 that drove three SRAM
# inputs over 239 um rose from 0.28 to 0.54 ns of slew at SS, against the
# library's 0.32 ns. A swap that takes an output over the limit, less the
# flow's slew margin, is undone.
set slew_cap [expr {320.0 * (1.0 - $::env(SLEW_MARGIN) / 100.0)}]
set block [ord::get_db_block]

proc twin {inst flavour} {
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_(L|SL|R)$} $name "_ASAP7_75t_$flavour" twin_name] || $twin_name eq $name} {
    return NULL
  }
  return [[ord::get_db] findMaster $twin_name]
}

proc clock_driver {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# SETUP GUARD
# A slower twin also slows every setup path through the cell, and a later
# launch clock every path from its flops. At 833 ps a launching flop and an
# inverter swapped for a hold path into one merge register took another of
# their paths, into the radiance's column sum, to -6.2 ps (grade-1). A swap
# is undone where it takes the design's worst setup slack below the flow's
# setup margin, or below the worst slack before the ECO where that was
# already lower.
proc setup_wns {} {
  get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack
}
set setup_before [setup_wns]
set setup_floor [expr {min($setup_before, $::env(SETUP_SLACK_MARGIN))}]
puts [format "hold fix: setup WNS %.1f ps before, floor %.1f ps" $setup_before $setup_floor]
set setup_refused 0

# Swaps inst to master and keeps it, or undoes it where the output's slew or
# the setup guard refuses it; returns 1 for a kept swap.
proc try_swap {inst master output} {
  global slew_cap setup_floor setup_refused kept
  set original [$inst getMaster]
  $inst swapMaster $master
  if {[get_property $output slew_max] > $slew_cap} {
    $inst swapMaster $original
    set kept([$inst getName]) 1
    puts [format "hold fix: %s kept as %s, slew over %.0f ps as %s" [$inst getName] \
      [$original getName] $slew_cap [$master getName]]
    return 0
  }
  set wns [setup_wns]
  if {$wns < $setup_floor} {
    $inst swapMaster $original
    set kept([$inst getName]) 1
    incr setup_refused
    puts [format "hold fix: %s kept as %s, setup WNS %.1f ps as %s" [$inst getName] \
      [$original getName] $wns [$master getName]]
    return 0
  }
  return 1
}

proc output_pin {inst} {
  get_pins -of_objects [get_cells [$inst getName]] -filter "direction == output"
}

set swapped 0
for {set round 1} {$round <= 4} {incr round} {
  set paths [find_timing_paths -path_delay min -slack_max $hold_margin \
    -group_path_count 10000 -endpoint_path_count 1]
  if {[llength $paths] == 0} {
    break
  }
  set changed 0
  foreach path $paths {
    set changed_before $changed
    set endpoint [get_property $path endpoint]
    set end_inst [$block findInst [get_full_name [get_property $endpoint instance]]]
    if {$end_inst ne "NULL" && [[$end_inst getMaster] isBlock]} {
      set pin [$end_inst findITerm clk]
      for {set level 0} {$pin ne "NULL" && $level < 2} {incr level} {
        set driver [clock_driver $pin]
        if {$driver eq "NULL"} {
          break
        }
        set master [twin $driver SL]
        if {$master ne "NULL" && ![info exists kept([$driver getName])]} {
          if {[try_swap $driver $master [output_pin $driver]]} {
            incr changed
          }
          break
        }
        set pin [$driver findITerm A]
      }
    }
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      if {[get_property $pin is_port] || [get_property $pin direction] ne "output"} {
        continue
      }
      set inst [$block findInst [get_full_name [get_property $pin instance]]]
      set master [twin $inst R]
      if {$master ne "NULL" && ![info exists kept([$inst getName])]} {
        if {[try_swap $inst $master $pin]} {
          incr changed
        }
      }
    }

    # Launch clock
    if {$changed == $changed_before} {
      set start [get_property $path startpoint]
      if {![get_property $start is_port]} {
        set pin [[$block findInst [get_full_name [get_property $start instance]]] findITerm CLK]
        for {set level 0} {$pin ne "NULL" && $level < 3} {incr level} {
          set driver [clock_driver $pin]
          if {$driver eq "NULL"} {
            break
          }
          set master [twin $driver R]
          if {$master ne "NULL" && ![info exists kept([$driver getName])]} {
            if {[try_swap $driver $master [output_pin $driver]]} {
              set kept([$driver getName]) 1
              puts [format "hold fix: launch clock of %s delayed at %s" \
                [get_full_name $start] [$driver getName]]
              incr changed
            }
            break
          }
          set pin NULL
          foreach iterm [$driver getITerms] {
            set net [$iterm getNet]
            if {[$iterm isInputSignal] && $net ne "NULL" && [$net getSigType] eq "CLOCK"} {
              set pin $iterm
            }
          }
        }
      }
    }
  }
  incr swapped $changed
  puts [format "hold fix: round %d, %d paths under %.1f ps, %d cells swapped" \
    $round [llength $paths] $hold_margin $changed]
  if {$changed == 0} {
    break
  }
}
set setup [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack]
set hold [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack]
puts [format "hold fix: %d cells swapped, %d refused by the setup guard, setup WNS %.1f ps, hold WNS %.1f ps" \
  $swapped $setup_refused [get_property [lindex $setup 0] slack] [get_property [lindex $hold 0] slack]]
