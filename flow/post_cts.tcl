set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each macro clock pin gets a buffer of its own beside the tree buffer that
# drives the nearest leaf of ungated core_clk registers or clock gates, fed
# from that buffer's input net. The upstream tree net thus gains only one
# buffer input at a point it already reaches, and the macro, with one
# light load on its buffer, is clocked a little before the registers of the
# leaf beside it. A macro pin joined straight to an upstream tree net drew
# that net out to the macro: in the second full pass four data macros were
# so clocked up to 784 ps, against about 500 ps for the registers, and the
# leaves on those nets late with them.
proc ungated_core_clock {net} {
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] eq "core_clk"}]
      }
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {![regexp {^(BUF|CLKBUF|HB)} [[$inst getMaster] getName]]} {
      return 0
    }
    set net [[$inst findITerm A] getNet]
    if {$net eq "NULL"} {
      return 0
    }
  }
  return 0
}

# The input net of a leaf net's driving buffer, if a tree buffer drives it.
proc leaf_input {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set input [[$iterm getInst] findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set up [$input getNet]
    foreach driver [$up getITerms] {
      if {[$driver isOutputSignal] && [regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
        return $up
      }
    }
  }
  return $net
}

set leaves {}
set checked [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(SDF|DFF|ICG)} [[$inst getMaster] getName]]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  if {$net eq "NULL" || [dict exists $checked [$net getName]]} {
    continue
  }
  dict set checked [$net getName] 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [ungated_core_clock $net]} {
      lassign [$iterm getAvgXY] found x y
      lappend leaves [list $net $x $y]
    }
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 912 "No tree buffer drives ungated core_clk registers."
}

set macro_buffer [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
if {$macro_buffer eq "NULL"} {
  utl::error FLW 915 "BUFx12_ASAP7_75t_SL not found."
}
set count 0
foreach entry $::sram_clock_pins {
  lassign $entry name old_net
  set pin [[$block findInst $name] findITerm clk]
  lassign [$pin getAvgXY] found x y
  set best {}
  set best_distance 1e18
  foreach leaf $leaves {
    lassign $leaf net leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  lassign $best leaf_net leaf_x leaf_y
  set tap [leaf_input $leaf_net]
  set buffer [odb::dbInst_create $block $macro_buffer clkbuf_macro_$count]
  set out [odb::dbNet_create $block clknet_macro_$count]
  $out setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $out
  $pin connect $out
  $buffer setLocation [expr {int($leaf_x)}] [expr {int($leaf_y)}]
  $buffer setPlacementStatus PLACED
  incr count
  set distance [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
  utl::info FLW 913 [format "%s clk on %s from %s, %.1f um from it" $name [$out getName] [$tap getName] $distance]
  if {$distance > 60.0} {
    utl::warn FLW 914 "$name is [format %.0f $distance] um from the nearest register tree buffer."
  }
}
global_connect
detailed_placement

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that every port delay counts
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
source $::env(RMAC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# FAR SINKS AND PORT REGISTERS
# Sinks far from their leaf buffer and port registers clocked far from the
# mean move to a nearby leaf clocked near the mean (flow/cts_sinks.tcl); the
# SDC is read again for the new mean. A late leaf that holds a port register
# is fed from a nearby leaf's input only where that times better. A buffer
# of its own for such a sink,
# fed from a tree net up to 100 um away, clocked it up to 340 ps late and
# left hold misses of -190 ps that repair could not mend, so there is none.
source [file join [file dirname [file normalize [info script]]] cts_sinks.tcl]
set ::clock_relevel 1
clock_rehome cts
clock_far_buffers
# Far sinks of gated leaves and far port registers move to a nearer
# sibling leaf. In the sixth pass the move of 96 such sinks left setup and
# hold unchanged with placement parasitics.
clock_sibling_moves 0 0
# Gated leaf buffers that sit far from all their registers move to them.
clock_gated_leaf_moves
global_connect
detailed_placement
source $::env(RMAC_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# REPAIR
# Setup first, then hold. The platform bars every xp67 cell, the delay
# cells among them; hold repair may use the RVT delay cells, which give
# the most delay for their area. Hold buffers may reach 30% of the
# instance count: the scan chains and macro inputs need many.
repair_timing_helper -setup
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
# Port paths are repaired to ::port_hold_margin more hold slack
# (flow/port_hold.tcl), and the port budgets are put back after.
source [file join [file dirname [file normalize [info script]]] port_hold.tcl]
set port_hold_saved [port_hold_tighten]
repair_timing_helper -hold -max_buffer_percent 30
port_hold_restore $port_hold_saved
detailed_placement
estimate_parasitics -placement
