set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Clock port behind a net, through buffers, inverters and clock gates.
proc scan_clock_root {net} {
  if {$net eq "NULL"} {
    return unclocked
  }
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
        break
      }
    }
    if {$driver eq "NULL"} {
      return undriven
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB|CKINV)} $master_name]} {
      set net [[$inst findITerm A] getNet]
    } else {
      return "$master_name [$inst getName]"
    }
  }
  return unresolved
}

# SCAN FLOPS BY DOMAIN
set core_flops {}
set register_flops {}
set roots [dict create]
set plain 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match DFF* $master_name]} {
    incr plain
    continue
  }
  if {[string match SDFL* $master_name]} {
    error "scan stitch: [$inst getName] samples on the falling edge and would need a lockup latch"
  }
  if {![string match SDFH* $master_name]} {
    continue
  }
  set clock_net [[$inst findITerm CLK] getNet]
  if {![dict exists $roots $clock_net]} {
    dict set roots $clock_net [scan_clock_root $clock_net]
  }
  set root [dict get $roots $clock_net]
  set location [$inst getLocation]
  set entry [list $inst [expr {double([lindex $location 0]) / $dbu}] [expr {double([lindex $location 1]) / $dbu}]]
  switch -- $root {
    core_clk { lappend core_flops $entry }
    reg_clk { lappend register_flops $entry }
    default { error "scan stitch: [$inst getName] is clocked from $root" }
  }
}
if {$plain > 0} {
  error "scan stitch: $plain flops have no scan input, run the scan swap first"
}

# ORDER ALONG THE STRIP
# Flops are taken in vertical bands from west to east, up one band and down the next. A
# band about two flop pitches wide keeps each hop a few microns. Tcl sorts are stable, so
# the sort by band keeps the order along each band.
proc scan_serpentine {flops core_box} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set x0 [expr {double([$core_box xMin]) / $dbu}]
  set area [expr {double([$core_box dx]) * [$core_box dy] / $dbu / $dbu}]
  set band [expr {max(2.0, 2.0 * sqrt($area / max(1, [llength $flops])))}]
  set keyed {}
  foreach entry $flops {
    lassign $entry inst x y
    set column [expr {int(($x - $x0) / $band)}]
    set along [expr {$column % 2 ? -$y : $y}]
    lappend keyed [list $column $along $x $entry]
  }
  set ordered {}
  foreach item [lsort -real -index 1 $keyed] {
    lappend ordered $item
  }
  set ordered [lsort -integer -index 0 $ordered]
  set result {}
  foreach item $ordered {
    lappend result [lindex $item 3]
  }
  return $result
}

set core_box [$block getCoreArea]
set core_order [scan_serpentine $core_flops $core_box]
set register_order [scan_serpentine $register_flops $core_box]

# CHAIN ENDS
# A chain that starts or ends on a synchronizer's first stage puts a port beside the
# crossing, which the crossing check rejects. A spare flop at an end puts a register
# on a port path, held to the port skew bar, far from the logic. Such an end trades
# places with the nearest flop that is neither of these nor drives a port.
proc scan_end_ok {entry} {
  set inst [lindex $entry 0]
  if {[string match *stage1* [$inst getName]] || [string match spare_* [$inst getName]]} {
    return 0
  }
  set net [[$inst findITerm QN] getNet]
  return [expr {$net eq "NULL" || [llength [$net getBTerms]] == 0}]
}

proc scan_fix_end {chain position step} {
  if {[scan_end_ok [lindex $chain $position]]} {
    return $chain
  }
  for {set other [expr {$position + $step}]} {$other >= 0 && $other < [llength $chain]} {incr other $step} {
    if {[scan_end_ok [lindex $chain $other]]} {
      set moved [lindex $chain $other]
      lset chain $other [lindex $chain $position]
      lset chain $position $moved
      return $chain
    }
  }
  error "scan stitch: no flop can end a chain"
}

# CHAIN TAILS
# Every scan port is on the west edge, while the chains are cut from a
# serpentine that runs the length of the strip. In func mode a chain's last
# flop drives its scan_out port against the port budget, so each chain ends
# on the flop nearest its scan_out port, taken out of the serpentine; the
# long hop to it is then a flop-to-flop path, timed only in shift mode at the
# 10 ns shift period. In the third full pass chain 12 ended 523 ps of wire
# buffers from its port, and scan_out[12] missed setup in func.
proc scan_port_xy {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: port $name is missing"
  }
  set box [$bterm getBBox]
  set dbu [$block getDbUnitsPerMicron]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

# Takes the flop nearest the port out of the order; returns the order and the flop.
proc scan_take_tail {order port_xy} {
  lassign $port_xy px py
  set best -1
  set best_distance 1e18
  set index 0
  foreach entry $order {
    lassign $entry inst x y
    set distance [expr {abs($x - $px) + abs($y - $py)}]
    if {$distance < $best_distance && [scan_end_ok $entry]} {
      set best $index
      set best_distance $distance
    }
    incr index
  }
  if {$best < 0} {
    error "scan stitch: no flop can end a chain"
  }
  return [list [lreplace $order $best $best] [lindex $order $best] $best_distance]
}

set core_chains 15
set tails {}
for {set k 0} {$k < $core_chains} {incr k} {
  lassign [scan_take_tail $core_order [scan_port_xy $block scan_out\[$k\]]] core_order tail distance
  lappend tails $tail
  puts [format "scan stitch: chain %2d ends on %s, %.1f um from scan_out\[%d\]" $k [[lindex $tail 0] getName] $distance $k]
}
lassign [scan_take_tail $register_order [scan_port_xy $block scan_out\[15\]]] register_order tail distance
lappend tails $tail
puts [format "scan stitch: chain 15 ends on %s, %.1f um from scan_out\[15\]" [[lindex $tail 0] getName] $distance]

# SPLIT INTO CHAINS
set chains {}
set total [llength $core_order]
for {set k 0} {$k < $core_chains} {incr k} {
  set first [expr {($k * $total) / $core_chains}]
  set last [expr {(($k + 1) * $total) / $core_chains - 1}]
  lappend chains [concat [lrange $core_order $first $last] [list [lindex $tails $k]]]
}
lappend chains [concat $register_order [list [lindex $tails 15]]]

set fixed {}
foreach chain $chains {
  if {[llength $chain] < 2} {
    error "scan stitch: a chain would hold fewer than two flops"
  }
  set chain [scan_fix_end $chain 0 1]
  set chain [scan_fix_end $chain [expr {[llength $chain] - 1}] -1]
  lappend fixed $chain
}
set chains $fixed

# STITCH
proc scan_port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan stitch: port $name is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc scan_output_net {block inst name} {
  set iterm [$inst findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $iterm connect $net
  }
  return $net
}

# Removes a net left without loads and its tie or buffer driver, back to the first net that
# still has a load.
proc scan_prune {net} {
  while {$net ne "NULL"} {
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } else {
        return
      }
    }
    if {[llength [$net getBTerms]] > 0} {
      return
    }
    set next NULL
    if {$driver ne "NULL"} {
      set master_name [[$driver getMaster] getName]
      if {![regexp {^(TIE|BUF|INV|HB)} $master_name]} {
        return
      }
      if {![string match TIE* $master_name]} {
        set next [[$driver findITerm A] getNet]
      }
      odb::dbInst_destroy $driver
    }
    odb::dbNet_destroy $net
    set net $next
  }
}

# Each scan port gets a buffer of its own, as the functional ports have from
# the flow's port buffering. That step runs before the chains exist, when the
# scan inputs have no load and the scan outputs a constant driver, so without
# this the chains would meet the ports with no buffer between.
proc scan_port_buffer {block net name port_name} {
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
  if {$master eq "NULL"} {
    error "scan stitch: BUFx2_ASAP7_75t_R not found"
  }
  set port [$block findBTerm $port_name]
  set box [$port getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [$master getHeight])}]
  set inst [odb::dbInst_create $block $master $name]
  set out [odb::dbNet_create $block ${name}_out]
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $out
}

for {set k 0} {$k < 16} {incr k} {
  set previous [scan_port_buffer $block [scan_port_net $block scan_in\[$k\]] scan_in_${k}_buffer scan_in\[$k\]]
  set index 0
  foreach entry [lindex $chains $k] {
    set inst [lindex $entry 0]
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [scan_output_net $block $inst scan_${k}_$index]
    incr index
  }

  # RTL drives scan_out with a constant, so its tie and port buffer go
  set port [$block findBTerm scan_out\[$k\]]
  if {$port eq "NULL"} {
    error "scan stitch: port scan_out\[$k\] is missing"
  }
  set old_net [$port getNet]
  if {$old_net ne "NULL"} {
    $port disconnect
    scan_prune $old_net
  }
  set last $previous
  set previous [scan_port_buffer $block $last scan_out_${k}_buffer scan_out\[$k\]]
  $port connect $previous
}
global_connect

# REPORT
# Every SDFH stage inverts (QN), so scan_out[k] shows scan_in[k] from L cycles earlier,
# inverted when the chain length L is odd.
set total_wire 0.0
for {set k 0} {$k < 16} {incr k} {
  set chain [lindex $chains $k]
  set wire 0.0
  for {set i 1} {$i < [llength $chain]} {incr i} {
    lassign [lindex $chain [expr {$i - 1}]] previous x0 y0
    lassign [lindex $chain $i] inst x1 y1
    set wire [expr {$wire + abs($x1 - $x0) + abs($y1 - $y0)}]
  }
  set total_wire [expr {$total_wire + $wire}]
  puts [format "scan stitch: chain %2d  %5d flops  %7.0f um  %-9s  %s ... %s" $k [llength $chain] $wire \
    [expr {[llength $chain] % 2 ? "inverting" : "in phase"}] [[lindex $chain 0 0] getName] [[lindex $chain end 0] getName]]
}
puts [format "scan stitch: %d core_clk flops on chains 0 to 14, %d reg_clk flops on chain 15, %.0f um between flops" \
  [llength $core_flops] [llength $register_flops] $total_wire]
