# SLEW AT THE SRAM PINS
# Slew at every input pin of the SRAM macros on a finished layout, against
# each macro view's own default_max_transition, which is also the top of
# the slew range of its timing tables. It reads what scripts/port_timing.tcl
# reads: the final DEF, the sign-off's SPEF of the slow corner, the
# functional constraints, and the slow libraries that the hand-off session
# read (its log in MACRO_SLEW_HANDOFF_LOG). It writes one line a pin to
# MACRO_SLEW_TABLE and a summary to the log: pins, pins over the view's
# limit and the worst pins of each macro.
foreach name {MACRO_SLEW_SDC MACRO_SLEW_HANDOFF_LOG MACRO_SLEW_LEFS MACRO_SLEW_DEF MACRO_SLEW_SPEF
              MACRO_SLEW_TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "macro pin slew: $name is not set"
  }
}

# Libraries, and the default limit of each macro view.
set libraries 0
array set view_limit {}
set log [open $::env(MACRO_SLEW_HANDOFF_LOG)]
foreach line [split [read $log] "\n"] {
  if {[regexp {^read_liberty -corner slow (\S+)} $line -> lib]} {
    read_liberty $lib
    incr libraries
    set name [file rootname [file tail $lib]]
    if {[string match fakeram* $name]} {
      set file [open $lib]
      set text [read $file]
      close $file
      if {![regexp {default_max_transition\s*:\s*([0-9.]+)} $text -> limit]} {
        error "macro pin slew: no default_max_transition in $lib"
      }
      if {![regexp {time_unit\s*:\s*"1(ns|ps)"} $text -> unit]} {
        error "macro pin slew: no time unit of 1ns or 1ps in $lib"
      }
      set view_limit($name) [expr {$unit eq "ns" ? $limit * 1000.0 : double($limit)}]
    }
  }
}
close $log
if {$libraries == 0} {
  error "macro pin slew: no library of the slow corner in $::env(MACRO_SLEW_HANDOFF_LOG)"
}
if {[array size view_limit] == 0} {
  error "macro pin slew: no SRAM view among the slow libraries"
}
foreach lef $::env(MACRO_SLEW_LEFS) {
  read_lef $lef
}
read_def $::env(MACRO_SLEW_DEF)
read_spef $::env(MACRO_SLEW_SPEF)
set ::clock_tree_built 1
read_sdc $::env(MACRO_SLEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(MACRO_SLEW_SPEF)

# PINS
set rows {}
array set pins {}
array set over {}
foreach master [array names view_limit] {
  set pins($master) 0
  set over($master) 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $master"] -filter "direction == input"] {
    set slew 0.0
    foreach property {slew_max_rise slew_max_fall} {
      set value [get_property $pin $property]
      if {$value eq "" || ![string is double $value]} {
        error "macro pin slew: no $property at [get_full_name $pin]"
      }
      set slew [expr {max($slew, $value)}]
    }
    incr pins($master)
    if {$slew > $view_limit($master)} {
      incr over($master)
    }
    lappend rows [list $slew $master [get_full_name $pin]]
  }
  if {$pins($master) == 0} {
    error "macro pin slew: no input pin of $master on the layout"
  }
}
set rows [lsort -real -decreasing -index 0 $rows]
set table [open $::env(MACRO_SLEW_TABLE) w]
puts $table "slew_ps\tmacro\tpin"
foreach row $rows {
  puts $table [format "%.1f\t%s\t%s" {*}$row]
}
close $table

foreach master [lsort [array names view_limit]] {
  set worst [lsearch -all -inline -index 1 $rows $master]
  puts [format "macro %s: %d input pins, %d over the view's %.0f ps, worst %.1f ps at %s" \
    $master $pins($master) $over($master) $view_limit($master) \
    [lindex $worst 0 0] [lindex $worst 0 2]]
}
