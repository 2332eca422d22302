foreach lef $::env(ROUTE_LEFS) {
  read_lef $lef
}
read_def $::env(ROUTE_DEF_IN)
set block [ord::get_db_block]
set_thread_count $::env(ROUTE_THREADS)

# SRAM PIN NETS
# Many turned SRAM pins can only be entered by the pin vias of the routing
# views, whose M4 patch runs across the M4 direction, and the main router
# does not use them. The nets on SRAM signal and clock pins are routed here
# first. Every other net is marked special for the route, so that the router
# leaves it alone, and the main router routes it afterwards.
set sram_nets [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set sram_nets [$net getName] 1
    }
  }
}
set others {}
foreach net [$block getNets] {
  if {![$net isSpecial] && ![dict exists $sram_nets [$net getName]]} {
    $net setSpecial
    lappend others $net
  }
}
puts "sram routes: [dict size $sram_nets] nets, [llength $others] left to the main router"

# KEEP-OUT PAST THE PIN VIAS
source [file join [file dirname [info script]] pin_keep_out.tcl]
set keep_outs [pin_keep_outs $block]
puts "sram routes: [llength $keep_outs] M4 keep-outs past the pin vias"

# ROUTES
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M4-M7
global_route
detailed_route -output_drc $::env(ROUTE_DRC) -droute_end_iter $::env(ROUTE_ITERATIONS) \
  -drc_report_iter_step 4 -verbose 1
foreach net $others {
  $net clearSpecial
}
foreach obstruction $keep_outs {
  odb::dbObstruction_destroy $obstruction
}
write_def $::env(ROUTE_DEF_OUT)
