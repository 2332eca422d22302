set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set chain_count 8
set stripe_width 10.0

# FIRST PLACEMENT
# The pins are fixed in the floorplan, so the stock step placed nothing here.
# A quick placement by wire length alone is enough to order the chains.
set placed 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE" && [$inst isPlaced]} {
    incr placed
  }
}
if {$placed == 0} {
  global_placement -density $::env(PLACE_DENSITY) -overflow 0.2
}

# CLOCK DOMAINS
# A flop's domain is the port that its clock comes from, through buffers,
# inverters and clock gates.
proc clock_root {net depth} {
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set inputs {}
    foreach pin [$inst getITerms] {
      if {[$pin isInputSignal] && [$pin getNet] ne "NULL"} {
        lappend inputs $pin
      }
    }
    if {$depth < 32} {
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return [clock_root [[$inst findITerm CLK] getNet] [expr {$depth + 1}]]
      }
      if {[llength $inputs] == 1} {
        return [clock_root [[lindex $inputs 0] getNet] [expr {$depth + 1}]]
      }
    }
    return [$inst getName]
  }
  return "unclocked"
}

# SCAN FLOPS
# Reset synchronisers have an asynchronous clear and no scan twin, so they
# never reach this list.
set flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  if {![$inst isPlaced]} {
    error "[$inst getName] is not placed"
  }
  lassign [$inst getLocation] x y
  set x [expr {$x / double($dbu)}]
  set y [expr {$y / double($dbu)}]
  set stripe [expr {int($x / $stripe_width)}]
  # Stripes run north and south in turn, so the order snakes along the strip.
  set key [expr {$stripe % 2 ? -$y : $y}]
  set domain [clock_root [[$inst findITerm CLK] getNet] 0]
  lappend flops [list $stripe $key $inst $domain]
}
set flops [lsort -real -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set total [llength $flops]
puts "scan stitch: $total flops"

# STITCHING
# Chains take consecutive pieces of the order, balanced within one flop.
# The scan ports are timed against clk, so every chain starts and ends on a
# clk flop: another domain's flops are taken out of the order and put back as
# one group where the first of them stood. A lockup latch on the clock of the
# last flop before each change of domain holds its data for the next one.
set main_domain clk

proc net_of {block iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

proc port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "no port $port"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

# The scan outputs are tied low in the netlist, and the tie cell goes once
# the port has its chain.
proc drive_port {block port net} {
  set bterm [$block findBTerm $port]
  set old [$bterm getNet]
  $bterm disconnect
  $bterm connect $net
  if {$old eq "NULL" || [llength [$old getBTerms]] > 0} {
    return
  }
  foreach iterm [$old getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  foreach iterm [$old getITerms] {
    set inst [$iterm getInst]
    if {[string match TIE* [[$inst getMaster] getName]]} {
      odb::dbInst_destroy $inst
    }
  }
  odb::dbNet_destroy $old
}

set start 0
set lockups 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$total / $chain_count + ($chain < $total % $chain_count)}]
  set piece [lrange $flops $start [expr {$start + $length - 1}]]
  incr start $length

  set head {}
  set tail {}
  set others {}
  foreach flop $piece {
    if {[lindex $flop 3] eq $main_domain} {
      if {[llength $others] == 0} {
        lappend head $flop
      } else {
        lappend tail $flop
      }
    } else {
      lappend others $flop
    }
  }
  if {[llength $others] > 0 && [llength $head] == 0} {
    set head [list [lindex $tail 0]]
    set tail [lrange $tail 1 end]
  }
  if {[llength $others] > 0 && [llength $tail] == 0} {
    set tail [list [lindex $head end]]
    set head [lrange $head 0 end-1]
  }
  set ordered $head
  foreach domain [lsort -unique [lmap flop $others {lindex $flop 3}]] {
    foreach flop $others {
      if {[lindex $flop 3] eq $domain} {
        lappend ordered $flop
      }
    }
  }
  lappend ordered {*}$tail
  set domains {}
  foreach flop $ordered {
    if {[lindex $flop 3] ne [lindex $domains end]} {
      lappend domains [lindex $flop 3]
    }
  }

  set previous_net [port_net $block "scan_in\[$chain\]"]
  set previous_domain [lindex $ordered 0 3]
  set previous_inst ""
  foreach flop $ordered {
    lassign $flop stripe key inst domain
    if {$domain ne $previous_domain} {
      set latch_name "scan_lockup_${chain}_${lockups}"
      regexp {(_ASAP7_75t_\w+)$} [[$previous_inst getMaster] getName] -> flavour
      set latch [odb::dbInst_create $block [$db findMaster DLLx1$flavour] $latch_name]
      [$latch findITerm D] connect $previous_net
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      set previous_net [odb::dbNet_create $block "${latch_name}_q"]
      [$latch findITerm Q] connect $previous_net
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      incr lockups
    }
    [$inst findITerm SI] connect $previous_net
    set previous_net [net_of $block [$inst findITerm QN] "[$inst getName]_scan_qn"]
    set previous_domain $domain
    set previous_inst $inst
  }
  drive_port $block "scan_out\[$chain\]" $previous_net
  puts [format "scan chain %d: %d flops, domains %s" $chain [llength $ordered] $domains]
}
puts "scan stitch: $lockups lockup latches"

# Lockup latches are new cells and need their supply pins joined.
global_connect
