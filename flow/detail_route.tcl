source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_lef $::env(TECH_LEF)
foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
read_def $::env(RESULTS_DIR)/5_2_sram.def
read_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# SUPPLY CONNECTIONS
# A DEF carries no global connection rules, and fill added later needs them.
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

# SRAM PIN NETS
# Their routes come from the first pass and stay as they are.
set sram_nets {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    $net setDoNotTouch 1
    lappend sram_nets $net
  }
}
puts "detailed route: [llength $sram_nets] routed SRAM nets kept"

# KEEP-OUT PAST THE PIN VIAS
source [file join [file dirname [info script]] pin_keep_out.tcl]
set keep_outs [pin_keep_outs $block]
puts "detailed route: [llength $keep_outs] M4 keep-outs past the pin vias"

# GLOBAL AND DETAILED ROUTES
source $::env(FASTROUTE_TCL)
global_route
set router_report $::env(REPORTS_DIR)/5_2_route_router_drc.rpt
detailed_route -output_drc $router_report -droute_end_iter 64 -verbose 1

# ROUTER FAULTS
# The router's report holds the M4 patches of the SRAM pin vias, which it
# takes for wrong-way wires off the grid (RightWayOnGridOnly on the kept
# SRAM nets), and any rule that it could not meet. On closing-fast-1 it
# left one V6 cut-spacing fault on a net of its own, which the sign-off's
# routing check failed. The nets of every other fault lose their wires and
# are routed again, in up to two rounds, and the stage stops if a fault is
# left.
proc router_faults {report sram_nets} {
  set kept [dict create]
  foreach net $sram_nets {
    dict set kept [$net getName] 1
  }
  set faults {}
  set type ""
  set srcs {}
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line -> type]} {
      set srcs {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line -> text]} {
      set srcs [split [string trim $text] " "]
    } elseif {[regexp {bbox = (.*) on Layer (\S+)} $line -> box layer]} {
      set pin_via [expr {$type eq "RightWayOnGridOnly" && $layer eq "M4"}]
      foreach src $srcs {
        if {![regexp {^net:(.*)$} $src -> name] || ![dict exists $kept $name]} {
          set pin_via 0
        }
      }
      if {!$pin_via} {
        lappend faults [list $type $layer $box $srcs]
      }
    } elseif {[string trim $line] ne ""} {
      close $file
      error "detailed route: unread line in $report: $line"
    }
  }
  close $file
  return $faults
}

set faults [router_faults $router_report $sram_nets]
for {set round 1} {[llength $faults] > 0 && $round <= 2} {incr round} {
  set nets [dict create]
  foreach fault $faults {
    puts "detailed route: fault [join $fault {, }]"
    foreach src [lindex $fault 3] {
      if {[regexp {^net:(.*)$} $src -> name]} {
        set net [$block findNet $name]
        if {$net ne "NULL" && ![$net isSpecial] && ![$net isDoNotTouch] && [$net getWire] ne "NULL"} {
          dict set nets $name $net
        }
      }
    }
  }
  if {[dict size $nets] == 0} {
    break
  }
  puts "detailed route: round $round routes [dict size $nets] nets again: [dict keys $nets]"
  global_route -start_incremental
  dict for {name net} $nets {
    odb::dbWire_destroy [$net getWire]
  }
  global_route -end_incremental
  detailed_route -output_drc $router_report.round$round -droute_end_iter 64 -verbose 1
  detailed_route -check_only -output_drc $router_report
  set faults [router_faults $router_report $sram_nets]
}
if {[llength $faults] > 0} {
  error "detailed route: [llength $faults] router faults besides the SRAM pin-via patches\
    ([lindex $faults 0] ...)"
}
foreach net $sram_nets {
  $net setDoNotTouch 0
}
foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}

# ROUTE SUMMARY
# The wiring and antenna checks see the whole route. The router's own count
# includes the M4 patches of the SRAM pin vias, which it takes for
# wrong-way wires off the grid.
set violations 0
set drc [open $::env(REPORTS_DIR)/5_2_route_router_drc.rpt]
while {[gets $drc line] >= 0} {
  if {[string match "violation type*" $line]} {
    incr violations
  }
}
close $drc
set out [open $::env(REPORTS_DIR)/5_2_route_summary.rpt w]
puts $out [format "%-28s %s" "router violations" $violations]
puts $out [format "%-28s %s" "wiring faults" [check_wiring]]
puts $out [format "%-28s %s" "antenna violations" [check_antennas]]
close $out
puts [exec cat $::env(REPORTS_DIR)/5_2_route_summary.rpt]

write_db $::env(RESULTS_DIR)/5_2_route.odb
