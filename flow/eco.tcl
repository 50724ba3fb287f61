# ECO ON THE ROUTED DATABASE
# The last setup and hold misses are repaired on the detail-routed database
# with parasitics extracted from its wires, the new and changed cells are
# legalized with every other cell locked, only the nets that touch them lose
# their wires, and the router connects them again. The result replaces the
# flow's routed database, which the final stage reads.
#
# Timing is read in the flow's mode of the SDC (scan_en free, so shift paths
# are held too), at the slow and fast corners, once before and once after the
# ECO, from extracted parasitics both times.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_2_route.odb 5_1_grt.sdc

# Port budgets count from the mean register arrival of the built tree.
set ::clock_tree_built 1
source $::env(RMAC_SDC)
set_propagated_clock [all_clocks]

# Margins: repair aims this far beyond zero, for the difference between this
# extraction and sign-off's.
set eco_setup_margin 20
set eco_hold_margin 12
set eco_spef $::env(RESULTS_DIR)/5_4_eco.spef
source [file join [file dirname [file normalize [info script]]] cts_sinks.tcl]

# The parasitics are read for each corner: read once without a corner, they
# left the fast corner without them, and the ninth full pass's judgement
# counted no slew miss where sign-off found 18 at FF.
proc eco_extract {} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::eco_spef
  foreach corner {slow fast} {
    read_spef -corner $corner $::eco_spef
  }
}

proc eco_slack {corner kind} {
  return [format %.1f [sta::worst_slack -$kind -corner $corner]]
}

proc eco_count {corner kind} {
  set count 0
  set delay [expr {$kind eq "max" ? "max" : "min"}]
  foreach path [find_timing_paths -path_delay $delay -corner $corner -group_path_count 100000 \
                  -endpoint_path_count 1 -slack_max 0] {
    incr count
  }
  return $count
}

proc eco_report {label} {
  foreach corner {slow fast} {
    utl::info FLW 950 [format "ECO %s %s: setup %s ps (%d endpoints below 0), hold %s ps (%d endpoints below 0)" \
      $label $corner [eco_slack $corner max] [eco_count $corner max] [eco_slack $corner min] [eco_count $corner min]]
  }
  report_checks -path_delay max -corner slow -group_path_count 10 -format end -digits 1
  report_checks -path_delay min -corner fast -group_path_count 10 -format end -digits 1
}


# The SDC of one mode: case analysis left by another mode is taken off
# first. Without a mode, the flow's (scan_en free).
proc eco_mode {mode} {
  unset_case_analysis [get_ports scan_en]
  if {$mode eq "flow"} {
    unset -nocomplain ::env(SIGNOFF_MODE)
  } else {
    set ::env(SIGNOFF_MODE) $mode
  }
  source $::env(RMAC_SDC)
  set_propagated_clock [all_clocks]
}

# Clock sinks that the clocks check could fail (a port register more than
# 45 ps from the mean register arrival, a sink more than 50 um from its
# leaf buffer) and that a move by clock_rehome would help. Those that no
# leaf can take are listed and not counted, so that they do not start a
# repair that cannot mend them.
proc eco_clock_risks {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set port_registers [clock_port_registers]
  set sum 0.0
  set count 0
  set leaves [dict create]
  set sinks {}
  foreach inst [$block getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || [string match *reg_clk* [$net getName]]} {
      continue
    }
    set arrival [clock_arrival $inst]
    if {![string is double -strict $arrival] || $arrival > 1e6} {
      continue
    }
    set name [$net getName]
    if {![dict exists $leaves $name]} {
      set driver NULL
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
        }
      }
      set ungated [expr {$driver ne "NULL" && [clock_ungated_core_clock $net]}]
      set xy {0 0}
      if {$ungated} {
        lassign [$driver getAvgXY] found x y
        set xy [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
      }
      dict set leaves $name [dict create ungated $ungated xy $xy sum 0.0 count 0]
    }
    dict set leaves $name sum [expr {[dict get $leaves $name sum] + $arrival}]
    dict set leaves $name count [expr {[dict get $leaves $name count] + 1}]
    set sum [expr {$sum + $arrival}]
    incr count
    lappend sinks [list $inst $name $arrival]
  }
  set mean [expr {$sum / max(1, $count)}]
  dict for {name leaf} $leaves {
    dict set leaves $name offset [expr {abs([dict get $leaf sum] / [dict get $leaf count] - $mean)}]
  }

  set risks 0
  foreach sink $sinks {
    lassign $sink inst name arrival
    if {![dict get $leaves $name ungated]} {
      continue
    }
    lassign [$inst getLocation] ix iy
    set ix [expr {$ix / double($dbu)}]
    set iy [expr {$iy / double($dbu)}]
    lassign [dict get $leaves $name xy] lx ly
    set own [expr {abs($ix - $lx) + abs($iy - $ly)}]
    set port [dict exists $port_registers [$inst getName]]
    set late [expr {$port && abs($arrival - $mean) > 45.0}]
    if {!$late && $own <= 50.0} {
      continue
    }
    set window [expr {$late ? $::clock_leaf_window : $::clock_sink_window}]
    set reach [expr {$late ? $::clock_port_reach : min($::clock_near_leaf, $own)}]
    set helped 0
    dict for {target leaf} $leaves {
      if {$target eq $name || ![dict get $leaf ungated] || [dict get $leaf offset] > $window
          || [dict get $leaf count] >= $::clock_leaf_sinks} {
        continue
      }
      lassign [dict get $leaf xy] tx ty
      if {abs($ix - $tx) + abs($iy - $ty) < $reach} {
        set helped 1
        break
      }
    }
    set text [format "%s on %s, %.1f um from its leaf buffer, %.0f ps from the mean%s" [$inst getName] $name $own \
      [expr {$arrival - $mean}] [expr {$port ? ", port register" : ""}]]
    if {$helped} {
      incr risks
      utl::info FLW 964 "ECO: clock sink $text, which a nearer leaf can take"
    } else {
      utl::info FLW 965 "ECO: clock sink $text, with no leaf to take it"
    }
  }
  return $risks
}

# THE STAGE'S DATABASE
# Fill is placed and the database written before any extraction. OpenRCX
# re-encodes every wire that it extracts and drops the router's patch
# shapes: written after it, the fifth full pass's database lost them on
# 89,387 of 89,499 nets, and sign-off's DRC found 38,677 V1 enclosure and
# 3,072 M3 corner spacing markers, and its LVS 11 M2 wire ends short in the
# GDS. The judgement below reads a copy in memory and changes nothing that
# is written.
if {[env_var_exists_and_non_empty FILL_CELLS]} {
  filler_placement $::env(FILL_CELLS)
  check_placement
}
global_connect
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

eco_extract
eco_report before

# JUDGEMENT
# The ECO repairs only when the routed database misses in a sign-off mode
# (func, shift) at the slow or fast corner: setup, hold, slew or
# capacitance, or a clock sink that the clocks check could fail. Otherwise
# the routed database goes on as it is, with its fill.
set misses 0
foreach mode {func shift} {
  eco_mode $mode
  foreach corner {slow fast} {
    set setup [sta::worst_slack -max -corner $corner]
    set hold [sta::worst_slack -min -corner $corner]
    utl::info FLW 960 [format "ECO %s %s: setup %.1f ps, hold %.1f ps" $mode $corner $setup $hold]
    if {$setup < 0 || $hold < 0} {
      incr misses
    }
  }
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  utl::info FLW 961 "ECO $mode: $slew slew and $capacitance capacitance violations"
  incr misses [expr {$slew + $capacitance}]
}
eco_mode flow
set flagged [eco_clock_risks]
incr misses $flagged
utl::info FLW 962 "ECO: $misses misses, $flagged of them clock sinks"

# The repair is held off: its detailed route on the fourth full pass's
# database took guides for the whole block and stood at 1.1 million markers
# 30% through its first iteration, at 40 GB. Until its routing is
# incremental, the stage only reports the misses and keeps the routed
# database. The repair would also have to start from the database read
# again, since the extraction above has re-encoded its wires, and write its
# result itself.
set eco_repair 0
if {$misses > 0 && !$eco_repair} {
  utl::warn FLW 966 "ECO: $misses misses left to sign-off, the repair is held off."
}
if {$misses > 0 && $eco_repair} {
# CELLS BEFORE
set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# REPAIR
# Slew and capacitance first, with a margin: the flow's repairs judge them
# on placement and global-route estimates, and the third full pass's routed
# wires then left 0.33 to 0.41 ns at some inputs against the 0.32 ns limit
# (a select net of about 120 loads, scan hops from spare flops). Then setup
# and hold. No pin swaps and no buffer removal, so every connection that
# changes belongs to a new or resized cell.
# The spare cells are kept as placed, for the metal-only revision: a spare
# flop whose scan output is slow gets a buffer on its net instead of a
# larger size.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -start_incremental
set rehomed [clock_rehome eco]
set spares [get_cells spare_*]
set_dont_touch $spares
repair_design -slew_margin 20 -cap_margin 20 -verbose
# Hold repair stops (RSZ-3009) where it would buffer a dont-touch cell's
# output, so the spares are free for timing repair and any resize of one is
# undone after it.
unset_dont_touch $spares
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_R}]
repair_timing -setup -setup_margin $eco_setup_margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
repair_timing -hold -hold_margin $eco_hold_margin -skip_pin_swap -skip_buffer_removal -skip_gate_cloning \
  -max_buffer_percent 2 -verbose

set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match spare_* $name] && [dict exists $before $name]} {
    set master [lindex [dict get $before $name] 0]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [[ord::get_db] findMaster $master]
      incr restored
    }
  }
}
utl::info FLW 953 "ECO: $restored resized spare cells given back their size."

# LEGALIZE
# Cells that kept their master stay where they are; new and resized cells
# are legalized around them.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    lappend changed $inst
    continue
  }
  lassign [dict get $before $name] master location status
  if {[[$inst getMaster] getName] ne $master} {
    lappend changed $inst
  } elseif {$status in {PLACED}} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]} {
    lassign [dict get $before $name] master location status
    if {[$inst getPlacementStatus] eq "LOCKED" && $status eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
check_placement -verbose

set added 0
set resized 0
foreach inst $changed {
  if {[dict exists $before [$inst getName]]} {
    incr resized
  } else {
    incr added
  }
}

# Every signal net on a new or resized cell is routed again, and every
# clock leaf that lost or gained a sink.
set rerouted [dict create]
foreach net $rehomed {
  dict set rerouted [$net getName] $net
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set rerouted [$net getName] $net
  }
}
foreach net [dict values $rerouted] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 951 "ECO: $added cells added, $resized resized, [dict size $rerouted] nets to route again."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
detailed_route {*}$route_args
if {![design_is_routed]} {
  utl::error FLW 952 "ECO: nets are left unrouted."
}

} elseif {$misses == 0} {
  utl::info FLW 963 "ECO: nothing to repair, the routed database is kept."
}
