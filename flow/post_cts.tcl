set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each macro clock pin joins the input net of the tree buffer that drives
# the nearest leaf of ungated core_clk registers or clock gates. The macros
# are thus clocked one buffer ahead of the registers: their inputs need
# 50 ps of hold at every corner, which the earlier clock gives without
# delay cells, and their read data, which binds setup, starts earlier.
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
      set best $net
      set best_distance $distance
    }
  }
  set tap [leaf_input $best]
  $pin connect $tap
  set distance [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
  utl::info FLW 913 [format "%s clk on %s, %.1f um from the leaf driver" $name [$tap getName] $distance]
  if {$distance > 30.0} {
    utl::warn FLW 914 "$name is [format %.0f $distance] um from the nearest register tree buffer."
  }
}

# PORT BUDGETS AFTER THE TREE
# The SDC is read again with the tree built, so that every port delay counts
# from the mean clock arrival at the registers.
set ::clock_tree_built 1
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
repair_timing_helper -hold -max_buffer_percent 30
detailed_placement
estimate_parasitics -placement
