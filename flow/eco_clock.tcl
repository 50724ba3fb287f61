# CLOCK SINK MOVES ON THE ROUTED DATABASE
# Register clock pins far from their leaf buffer see the slew of the leaf's
# long wire: in the sixth full pass, after routing, 14 fill line registers of
# slice 1 sat 47 to 59 um from their gated leaf buffer (up to 61.5 ps at TT,
# 60 allowed), while a sibling leaf buffer, fed from the same net behind the
# same clock gate, stood 9 to 21 um from them. The port register
# u_slice_s0.out_from_store sat 98 um from its leaf buffer (66.1 ps), with an
# ungated leaf clocked 15 ps from it 39 um away. Such a sink moves to the
# nearest leaf that clocks it alike (a sibling, or for the ungated core
# clock any ungated leaf) when that leaf's buffer is much nearer and its own
# sinks are clocked close to the sink's arrival. Only connections change,
# and the router connects the changed leaf nets again with every other wire
# kept. This runs after flow/eco.tcl, on the database and parasitics that it
# wrote, and writes both again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(RMAC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir cts_sinks.tcl]
source [file join $flow_dir .. eco eco_route.tcl]

set ::eco_sink_far 40.0
set ::eco_sink_near 40.0
set ::eco_sink_gain 15.0
set ::eco_sink_window 20.0
set ::eco_sink_leaf_pins 24
set ::eco_sink_slew 50.0

proc eco_output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc eco_point {iterm} {
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Leaf: a net driven by a buffer whose loads include register clock pins.
# Its record: driver point, input net, register sinks, mean sink arrival.
proc eco_clock_leaves {} {
  set leaves [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![regexp {^(SDF|DFF)} [[$inst getMaster] getName]]} {
      continue
    }
    set clock [$inst findITerm CLK]
    set net [$clock getNet]
    if {$net eq "NULL"} {
      continue
    }
    set name [$net getName]
    if {![dict exists $leaves $name]} {
      set driver [eco_output_iterm $net]
      if {$driver eq "NULL" || ![regexp {^(BUF|CLKBUF)} [[[$driver getInst] getMaster] getName]]} {
        dict set leaves $name {}
        continue
      }
      set input [[[$driver getInst] findITerm A] getNet]
      dict set leaves $name [dict create net $net xy [eco_point $driver] input $input sinks {} sum 0.0]
    }
    if {[dict get $leaves $name] eq {}} {
      continue
    }
    set arrival [clock_arrival $inst]
    dict with leaves $name {
      lappend sinks [list $clock $arrival]
      set sum [expr {$sum + $arrival}]
    }
  }
  dict for {name leaf} $leaves {
    if {$leaf eq {}} {
      dict unset leaves $name
    }
  }
  return $leaves
}

proc eco_clock_moves {{dry 0}} {
  set leaves [eco_clock_leaves]
  set by_input [dict create]
  dict for {name leaf} $leaves {
    dict lappend by_input [[dict get $leaf input] getName] $name
  }
  set counts [dict create]
  set ungated {}
  dict for {name leaf} $leaves {
    dict set counts $name [llength [dict get $leaf sinks]]
    if {[clock_ungated_core_clock [dict get $leaf net]]} {
      lappend ungated $name
    }
  }
  set changed [dict create]
  set moved 0
  set kept 0
  dict for {name leaf} $leaves {
    lassign [dict get $leaf xy] lx ly
    foreach sink [dict get $leaf sinks] {
      lassign $sink clock arrival
      lassign [eco_point $clock] x y
      set own [expr {abs($x - $lx) + abs($y - $ly)}]
      if {$own <= $::eco_sink_far} {
        continue
      }
      set slew [get_property [get_pins "[[$clock getInst] getName]/CLK"] slew_max_rise]
      if {$slew < $::eco_sink_slew} {
        continue
      }
      # Leaves that clock the sink alike: its leaf's siblings, and for a
      # leaf of the ungated core clock, every other such leaf.
      set candidates [dict get $by_input [[dict get $leaf input] getName]]
      if {[clock_ungated_core_clock [dict get $leaf net]]} {
        set candidates [concat $candidates $ungated]
      }
      set best {}
      set best_distance $::eco_sink_near
      foreach sibling [lsort -unique $candidates] {
        if {$sibling eq $name || [dict get $counts $sibling] >= $::eco_sink_leaf_pins} {
          continue
        }
        set other [dict get $leaves $sibling]
        set mean [expr {[dict get $other sum] / [llength [dict get $other sinks]]}]
        lassign [dict get $other xy] sx sy
        set distance [expr {abs($x - $sx) + abs($y - $sy)}]
        if {$distance <= $best_distance && $distance <= $own - $::eco_sink_gain
            && abs($mean - $arrival) <= $::eco_sink_window} {
          set best $sibling
          set best_distance $distance
          set best_mean $mean
        }
      }
      set register [[$clock getInst] getName]
      if {$best eq ""} {
        incr kept
        utl::info FLW 1001 [format "ECO clock: %s stays on %s, %.1f um from its leaf buffer, slew %.1f ps: no leaf within %.0f um clocks near %.0f ps" \
          $register $name $own $slew $::eco_sink_near $arrival]
        continue
      }
      utl::info FLW 1002 [format "ECO clock: %s from %s (%.1f um, slew %.1f ps, %.0f ps) to %s (%.1f um, its sinks at %.0f ps)" \
        $register $name $own $slew $arrival $best $best_distance $best_mean]
      incr moved
      if {!$dry} {
        $clock disconnect
        $clock connect [dict get $leaves $best net]
        dict set changed $name [dict get $leaf net]
        dict set changed $best [dict get $leaves $best net]
        dict incr counts $best
        dict incr counts $name -1
      }
    }
  }
  set ::eco_clock_planned $moved
  utl::info FLW 1003 "ECO clock: $moved sinks [expr {$dry ? {to move} : {moved}}] to a nearer leaf, $kept far sinks kept"
  return [dict values $changed]
}

# MOVES AND ROUTE
# The sinks are chosen by slew with both corners loaded (the larger of the
# two), which ranked the sixth pass's pins as sign-off's TT reading did:
# only those at ::eco_sink_slew or more move, so that the clocks of the
# other far sinks (merge and fill lines that launch into the data macros)
# stay as timed.
# The moves are held off. Their routing round on the sixth pass's database
# did not converge: 519 markers after the router's first iteration and 494
# after its second, 31 minutes and up to 44 GB each, since the router steps
# through the whole die in every iteration. Until the round converges, the
# stage lists the moves it would make and keeps the database.
set eco_clock_route 0
eco_clock_moves 1
if {$::eco_clock_planned == 0} {
  utl::info FLW 1004 "ECO clock: no sink to move, the database is kept."
  return
}
if {!$eco_clock_route} {
  utl::warn FLW 1006 "ECO clock: $::eco_clock_planned sinks to move, held off; the database is kept."
  return
}
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
eco_route_begin metal
set nets [eco_clock_moves]
set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_clock_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
eco_route $nets $route_args
orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

# PARASITICS AND TIMING
# Extracted only after the database is written: extraction re-encodes the
# wires and drops the router's patch shapes.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/5_4_eco.spef
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
foreach corner {slow fast} {
  utl::info FLW 1005 [format "ECO clock %s: setup %.1f ps, hold %.1f ps" $corner \
    [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
}
