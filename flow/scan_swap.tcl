set block [ord::get_db_block]
set db [ord::get_db]

# SCAN ENABLE
set scan_enable_port [$block findBTerm scan_en]
if {$scan_enable_port eq "NULL" || [$scan_enable_port getNet] eq "NULL"} {
  error "scan swap: port scan_en is missing or unconnected"
}
set scan_enable [$scan_enable_port getNet]

# FLOPS AND THEIR TWINS
# Only DFFHQN and DFFLQN have a scan twin in the kit. DFFHQx4, the asynchronous
# set/reset flop and the multi-bit flops have none, so any of them stops the flow here.
set swaps {}
set missing {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![string match DFF* $master_name]} {
    continue
  }
  if {[regexp {^DFF([HL])QN(x[0-9]+)_(ASAP7_75t_[A-Z]+)$} $master_name - edge drive flavor]} {
    set twin [$db findMaster SDF${edge}${drive}_$flavor]
    if {$twin ne "NULL"} {
      lappend swaps $inst $twin
      continue
    }
  }
  dict incr missing $master_name
}
if {[dict size $missing] > 0} {
  dict for {master_name count} $missing {
    puts "scan swap: $count instances of $master_name have no scan twin"
  }
  error "scan swap: flops without a scan twin, see above"
}

# SWAP
# swapMaster refuses masters with more pins, so each flop is replaced by a scan flop of the
# same name, place and connections. SI takes the flop's own D net, so the next state is D
# whichever value SE has until the chains are stitched. SDFH keeps the QN polarity of
# DFFHQN (QN = !D with SE low).
set counts {}
foreach {inst twin} $swaps {
  set name [$inst getName]
  set old_name [[$inst getMaster] getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets D] eq "NULL"} {
    error "scan swap: $name has no D net"
  }
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block $twin $name]
  $scan setOrient $orient
  $scan setLocation {*}$location
  $scan setPlacementStatus $status
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SI] connect [dict get $nets D]
  [$scan findITerm SE] connect $scan_enable
  dict incr counts "$old_name -> [$twin getName]"
}

# REPORT
set total 0
dict for {pair count} $counts {
  puts [format "scan swap: %6d  %s" $count $pair]
  incr total $count
}
puts "scan swap: $total flops swapped"
