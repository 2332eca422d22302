# SRAM PINS AROUND DETAILED ROUTING
# The detailed router stops on the SRAM pins that have no access (see the
# note in pin_access.tcl). Before it runs, these pins are taken off their
# nets and listed in RESULTS_DIR; before the fillers they are joined again,
# so that the netlist stays whole and the open pins show in the checks.
set block [ord::get_db_block]
set record $::env(RESULTS_DIR)/5_2_sram_pins.txt

if {[[$block findNet clk] getWire] eq "NULL"} {
  set out [open $record w]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      puts $out [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
      $iterm disconnect
      incr count
    }
  }
  close $out
  puts "sram pins: $count pins taken off their nets for detailed routing"
  return
}

set in [open $record]
set count 0
while {[gets $in line] >= 0} {
  lassign $line inst_name pin_name net_name
  [[$block findInst $inst_name] findITerm $pin_name] connect [$block findNet $net_name]
  incr count
}
close $in
puts "sram pins: $count pins joined to their nets again"
