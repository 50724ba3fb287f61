set block [ord::get_db_block]

# SRAM CLOCK PINS
# Each macro clock pin joins the leaf net of the nearest tree buffer that
# drives ungated core_clk registers or clock gates, so macros and registers
# share about one insertion delay.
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
  $pin connect $best
  set distance [expr {$best_distance / double([$block getDbUnitsPerMicron])}]
  utl::info FLW 913 [format "%s clk on %s, %.1f um from its driver" $name [$best getName] $distance]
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
repair_timing_helper
detailed_placement
estimate_parasitics -placement
