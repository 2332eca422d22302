# PORT TIMING
# Worst setup and hold of each interface on a finished layout, in a session
# of one corner: the final DEF (the file that the sign-off read), the
# sign-off's SPEF of that corner, the constraints in PORT_SDC, and the
# libraries that the hand-off session of the corner read (its log in
# PORT_HANDOFF_LOG). The router's own database is not read, so the session
# reads the DEF and LEFs (PORT_LEFS); fill and tap cells have no arcs.
foreach name {PORT_CORNER PORT_SDC PORT_HANDOFF_LOG PORT_LEFS PORT_DEF PORT_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "port timing: $name is not set"
  }
}
set corner $::env(PORT_CORNER)

set libraries 0
set log [open $::env(PORT_HANDOFF_LOG)]
foreach line [split [read $log] "\n"] {
  if {[regexp "^read_liberty -corner $corner (\\S+)" $line -> lib]} {
    read_liberty $lib
    incr libraries
  }
}
close $log
if {$libraries == 0} {
  error "port timing: no library of the $corner corner in $::env(PORT_HANDOFF_LOG)"
}
foreach lef $::env(PORT_LEFS) {
  read_lef $lef
}
read_def $::env(PORT_DEF)

# The SPEF before and after the constraints, as the hand-off sessions read it.
read_spef $::env(PORT_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PORT_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(PORT_SPEF)

foreach clock {clk ctrl_clk} {
  puts "mean $clock [mean_clock_arrival $clock]"
}

proc worst {label side args} {
  set found {}
  foreach path [find_timing_paths {*}$args -path_delay $side -group_path_count 1 -endpoint_path_count 1 \
      -sort_by_slack] {
    lappend found [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  if {![llength $found]} {
    puts "port $label $side none"
    return
  }
  set first [lindex [lsort -real -index 0 $found] 0]
  puts "port $label $side [format %.4f [lindex $first 0]] [lindex $first 1] -> [lindex $first 2]"
}

set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [concat [get_ports axi_* -filter "direction == output"] [get_ports irq]]
foreach side {max min} {
  worst pix_in $side -from [get_ports pix_in_*]
  worst meta_in $side -from [get_ports meta_in_*]
  worst pix_out $side -to [get_ports pix_out_*]
  worst meta_out $side -to [get_ports meta_out_*]
  worst axi_in $side -from $axi_inputs
  worst axi_out $side -to $axi_outputs
  worst scan_in $side -from [get_ports scan_in*]
  worst scan_out $side -to [get_ports scan_out*]
  foreach i {0 1 2 3 4 5 6 7} {
    worst "scan_in\[$i\]" $side -from [get_ports "scan_in\[$i\]"]
    worst "scan_out\[$i\]" $side -to [get_ports "scan_out\[$i\]"]
  }
  worst rst_n $side -from [get_ports rst_n]
  worst ctrl_rst_n $side -from [get_ports ctrl_rst_n]
  worst all $side
}
