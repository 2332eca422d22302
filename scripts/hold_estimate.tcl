set_thread_count $::env(HOLD_EST_THREADS)

foreach name {HOLD_EST_ODB HOLD_EST_SDC HOLD_EST_LABEL HOLD_EST_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "hold estimate: $name is not set"
  }
}
set spef [expr {[info exists ::env(HOLD_EST_SPEF)] ? $::env(HOLD_EST_SPEF) : ""}]
set reference [expr {[info exists ::env(HOLD_EST_REFERENCE)] ? $::env(HOLD_EST_REFERENCE) : ""}]
set limit [expr {[info exists ::env(HOLD_EST_LIMIT)] ? $::env(HOLD_EST_LIMIT) : 40.0}]
set label $::env(HOLD_EST_LABEL)
set dir $::env(HOLD_EST_DIR)
foreach path [concat $::env(HOLD_EST_ODB) $::env(HOLD_EST_SDC) $spef] {
  if {![file readable $path]} {
    error "hold estimate: cannot read $path"
  }
}
file mkdir $dir
file delete -force $dir/$label.ends.tsv $dir/$label.wires.txt $dir/$label.rst

# DESIGN
# Libraries of both corners, as the flow loads them. Without a SPEF the
# parasitics come from the global routes stored in the database, as the
# global-route stage estimates them; a SPEF is read for each corner, as
# flow/eco.tcl reads it.
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(HOLD_EST_ODB)
read_sdc $::env(HOLD_EST_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
set_propagated_clock [all_clocks]
if {$spef eq ""} {
  estimate_parasitics -global_routing
  set route_kind -global_route
} else {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  set route_kind -detailed_route
}
report_wire_length -net [get_nets *] $route_kind -verbose -file $dir/$label.wires.txt

# ENDPOINTS
# Every hold endpoint at the fast corner up to this slack is written, wide
# enough that the runs compared overlap on all ends within the limit.
set window [expr {$limit + 160.0}]
set block [ord::get_db_block]

proc kind {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set name [get_property $pin lib_pin_name]
  set master [get_property [get_property $pin instance] ref_name]
  switch -glob $master {
    fakeram7_2048x39 { set macro "line buffer" }
    fakeram7_256x32 { set macro bank }
    default { return "flop $name" }
  }
  switch -glob $name {
    wd_in* { return "$macro write data" }
    addr_in* { return "$macro address" }
    default { return "$macro $name" }
  }
}

# A row holds the slack, the capture clock's arrival and, for each pin of the
# data path from the launching output on, its arrival.
proc path_row {path_end} {
  set endpoint [get_property $path_end endpoint]
  set points {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {$points eq {} && [get_property $pin direction] ne "output" && ![get_property $pin is_port]} {
      continue
    }
    lappend points [get_full_name $pin] [format %.2f [get_property $point arrival]]
  }
  list [get_full_name $endpoint] [kind $endpoint] [format %.2f [get_property $path_end slack]] \
    [format %.2f [expr {[$path_end target_clk_delay] * 1e12}]] \
    [get_full_name [get_property $path_end startpoint]] $points
}

set rows [dict create]
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $window \
    -group_path_count 1000000 -endpoint_path_count 1] {
  set row [path_row $path_end]
  dict set rows [lindex $row 0] $row
}
set out [open $dir/$label.ends.tsv w]
dict for {name row} $rows {
  puts $out [join $row \t]
}
close $out
set worst [find_timing_paths -path_delay min -corner fast -group_path_count 1 -sort_by_slack]
puts [format "hold estimate: %s, %d endpoints within %.0f ps, worst %.2f ps" $label \
  [dict size $rows] $window [get_property [lindex $worst 0] slack]]
if {$reference eq ""} {
  exit
}

# COMPARISON
# Slack of the reference run minus this run's, for the ends within the
# limit in either run. A positive figure means the reference saw more hold
# slack than this run finds.
proc read_ends {file} {
  if {![file readable $file]} {
    error "hold estimate: no table $file"
  }
  set rows [dict create]
  set channel [open $file]
  foreach line [split [string trim [read $channel]] \n] {
    set row [split $line \t]
    dict set rows [lindex $row 0] $row
  }
  close $channel
  return $rows
}

proc read_wires {file} {
  set wires [dict create]
  set channel [open $file]
  gets $channel header
  set layers [lrange [regexp -all -inline {\S+} $header] 5 end]
  while {[gets $channel line] >= 0} {
    set fields [lrange [regexp -all -inline {\S+} $line] 1 end]
    set lengths {}
    foreach layer $layers length [lrange $fields 4 end] {
      if {$length ne "" && $length > 0} {
        lappend lengths "[string map {_wl {}} $layer] $length"
      }
    }
    dict set wires [lindex $fields 0] [list [lindex $fields 1] [join $lengths ", "]]
  }
  close $channel
  return $wires
}

set reference_rows [read_ends $dir/$reference.ends.tsv]
set reference_wires [read_wires $dir/$reference.wires.txt]
set own_wires [read_wires $dir/$label.wires.txt]

set compared {}
dict for {name row} $reference_rows {
  if {[lindex $row 2] <= $limit || ([dict exists $rows $name] && [lindex [dict get $rows $name] 2] <= $limit)} {
    lappend compared $name
  }
}
dict for {name row} $rows {
  if {[lindex $row 2] <= $limit && ![dict exists $reference_rows $name]} {
    error "hold estimate: $name is at [lindex $row 2] ps here and not in $reference's table"
  }
}

proc median {values} {
  set sorted [lsort -real $values]
  set count [llength $sorted]
  if {$count % 2} {
    return [lindex $sorted [expr {$count / 2}]]
  }
  expr {([lindex $sorted [expr {$count / 2 - 1}]] + [lindex $sorted [expr {$count / 2}]]) / 2.0}
}

# Wire delays of the data path, from each driving output to the next input.
proc wire_delays {points} {
  set delays [dict create]
  foreach {pin arrival} $points {next_pin next_arrival} [lrange $points 2 end] {
    if {$next_pin eq ""} {
      break
    }
    set from [sta::find_pin $pin]
    if {$from ne "NULL" && [get_property $from direction] eq ([get_property $from is_port] ? "input" : "output")} {
      dict set delays "$pin>$next_pin" [expr {$next_arrival - $arrival}]
    }
  }
  return $delays
}

set by_kind [dict create]
set end_table {}
set wire_errors [dict create]
foreach name $compared {
  set own [expr {[dict exists $rows $name] ? [dict get $rows $name] : ""}]
  if {$own eq ""} {
    set pin [sta::find_pin $name]
    if {$pin eq "NULL"} {
      error "hold estimate: endpoint $name is not in this layout"
    }
    set path_end [lindex [find_timing_paths -path_delay min -corner fast -to $pin \
      -group_path_count 1 -endpoint_path_count 1] 0]
    if {$path_end eq ""} {
      error "hold estimate: no hold check at $name"
    }
    set own [path_row $path_end]
  }
  lassign [dict get $reference_rows $name] - kind slack capture start points
  lassign $own - - own_slack own_capture own_start own_points
  set error [expr {$slack - $own_slack}]
  dict lappend by_kind $kind [list $error $own_slack]
  lappend end_table [list $name $kind $slack $own_slack [format %.2f $error] \
    [format %.2f [expr {[lindex $points 1] - [lindex $own_points 1]}]] \
    [format %.2f [expr {[lindex $points end] - [lindex $points 1] - [lindex $own_points end] + [lindex $own_points 1]}]] \
    [format %.2f [expr {$capture - $own_capture}]]]
  if {$start ne $own_start} {
    continue
  }
  set own_delays [wire_delays $own_points]
  dict for {key delay} [wire_delays $points] {
    if {[dict exists $own_delays $key]} {
      dict set wire_errors $key [list $delay [dict get $own_delays $key] $name]
    }
  }
}

proc table {out header rows} {
  set widths [lmap column $header { string length $column }]
  foreach row $rows {
    set index 0
    foreach cell $row {
      lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
      incr index
    }
  }
  set rule [join [lmap width $widths { string repeat = $width }] "  "]
  puts $out $rule
  puts $out [string trimright [join [lmap cell $header width $widths { format %-*s $width $cell }] "  "]]
  puts $out $rule
  foreach row $rows {
    puts $out [string trimright [join [lmap cell $row width $widths { format %-*s $width $cell }] "  "]]
  }
  puts $out $rule
}

set out [open $dir/$label.rst w]
set title "Hold at the fast corner: $reference against $label"
puts $out $title
puts $out [string repeat = [string length $title]]
puts $out ""
puts $out "Endpoints within $limit ps in either run: [llength $compared]. Error is $reference slack minus $label slack (ps)."
puts $out ""
set kind_rows {}
foreach kind [lsort [dict keys $by_kind]] {
  set errors [lmap entry [dict get $by_kind $kind] { lindex $entry 0 }]
  set own_slacks [lmap entry [dict get $by_kind $kind] { lindex $entry 1 }]
  set sorted [lsort -real $errors]
  set under [lmap slack $own_slacks { if {$slack < 10.0} { set slack } else continue }]
  lappend kind_rows [list $kind [llength $errors] [format %.2f [median $errors]] \
    [format %.2f [lindex $sorted [expr {int(0.9 * ([llength $sorted] - 1))}]]] \
    [format %.2f [lindex $sorted end]] [format %.2f [lindex $sorted 0]] \
    [format %.2f [tcl::mathfunc::min {*}$own_slacks]] [llength $under]]
}
table $out [list kind ends "median error" "p90 error" "max error" "min error" "$label worst" "$label under 10"] $kind_rows
puts $out ""

puts $out "Endpoints with the largest error, and the change ($reference minus $label) of the launching output's arrival, of the data path's delay from there and of the capture clock's arrival."
puts $out ""
set end_table [lsort -real -decreasing -index 4 $end_table]
table $out [list endpoint kind $reference $label error launch data capture] [lrange $end_table 0 29]
puts $out ""

puts $out "Endpoints under 10 ps in $label."
puts $out ""
table $out [list endpoint kind $reference $label error launch data capture] \
  [lsort -real -index 3 [lmap row $end_table { if {[lindex $row 3] < 10.0} { set row } else continue }]]
puts $out ""

# Nets of the compared paths by their wire delay error, each with its
# global-route or routed length by layer in microns.
set net_rows {}
dict for {key entry} $wire_errors {
  lassign $entry delay own_delay endpoint
  lassign [split $key >] driver load
  set pin [sta::find_pin $driver]
  set net [$pin net]
  if {$net eq "NULL"} {
    set net [[$pin term] net]
  }
  set net [get_full_name $net]
  set lengths [expr {[dict exists $reference_wires $net] ? [dict get $reference_wires $net] : {- -}}]
  set own_lengths [expr {[dict exists $own_wires $net] ? [dict get $own_wires $net] : {- -}}]
  lappend net_rows [list $net $load [format %.2f $delay] [format %.2f $own_delay] \
    [format %.2f [expr {$delay - $own_delay}]] [lindex $lengths 0] [lindex $lengths 1] \
    [lindex $own_lengths 0] [lindex $own_lengths 1]]
}
set net_rows [lsort -real -decreasing -index 4 $net_rows]
puts $out "Wires of the compared data paths with the largest error (fast corner, ps; lengths in um)."
puts $out ""
table $out [list net load "$reference delay" "$label delay" error "$reference length" "$reference layers" \
  "$label length" "$label layers"] [lrange $net_rows 0 39]
close $out

set out [open $dir/$label.compared.tsv w]
foreach row $end_table {
  puts $out [join $row \t]
}
close $out
set out [open $dir/$label.wire_errors.tsv w]
foreach row $net_rows {
  puts $out [join $row \t]
}
close $out
puts "hold estimate: wrote $dir/$label.rst"
