set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findNet scan_en]
if {$scan_enable eq "NULL"} {
  error "no scan_en net"
}

# SWAP
# Each DFFHQN becomes the SDFH of the same drive and flavour under the same
# name. The two cells differ in pins, so the flop is rebuilt rather than
# swapped, because scan_replace crashes on this kit. Flops with an
# asynchronous clear (the reset synchronisers) have no scan twin and are not
# scanned. SI is joined when the chains are stitched.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)(_ASAP7_75t_\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set twin [$db findMaster SDFHx${drive}${flavour}]
  if {$twin eq "NULL"} {
    error "no scan twin for $master_name"
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# CHECK
set remaining 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name] && ![string match DFFASR* $master_name]} {
    incr remaining
  }
}
puts "scan swap: $swapped flops to SDFH, $remaining plain flops left"
if {$remaining > 0} {
  error "$remaining flops have no scan twin"
}
