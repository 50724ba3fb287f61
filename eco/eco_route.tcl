# ECO ROUTING ROUND
# eco_route_begin runs before the edits, eco_route after them with the nets
# whose connections the edits changed. A change of cells (mode cells) is
# routed in the database itself; a metal-only change (mode metal) is routed
# in a scratch design in which every other net is held (eco_route_held).
# In the database itself, the router keeps the wires of every net that
# still has them: its first three iterations route only the nets without
# wires, and later ones rip up only the nets at a marker. So only the wires
# of the nets to route are destroyed, and every other net keeps its wires
# and its guides. Clearing the guides of the other nets stopped the router
# from mending markers on them.

proc eco_route_begin {mode} {
  if {$mode ni {cells metal}} {
    utl::error FLW 990 "ECO route: mode must be cells or metal, not $mode."
  }
  set ::eco_route_mode $mode
  set block [ord::get_db_block]

  # Fillers leave the sites that new and resized cells need, or the
  # legalizer finds no room. A metal-only change keeps them in place.
  if {$mode eq "cells"} {
    remove_fillers
  }

  # Cells before
  set ::eco_route_cells [dict create]
  foreach inst [$block getInsts] {
    dict set ::eco_route_cells [$inst getName] \
      [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus]]
  }

  # Global routing from here on reroutes only the nets that the edits touch,
  # and gives new nets the guides without which the detailed router leaves
  # them unrouted. A metal-only change routes its nets in a scratch design
  # of its own (eco_route_held), which is routed globally there.
  if {$mode eq "cells"} {
    global_route -start_incremental
  }
}

proc eco_route {nets route_args} {
  set block [ord::get_db_block]
  set before $::eco_route_cells

  # LEGALIZE
  # Cells that kept their master are locked, so only new and resized cells move.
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
    } elseif {$status eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  if {$::eco_route_mode eq "metal" && [llength $changed] > 0} {
    utl::error FLW 991 "ECO route: [llength $changed] cells added or resized in a metal-only change."
  }
  if {[llength $changed] > 0} {
    detailed_placement
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # NETS TO ROUTE
  set reroute [dict create]
  foreach net $nets {
    dict set reroute [$net getName] $net
  }
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name]} {
      lassign [dict get $before $name] master location status
      if {[[$inst getMaster] getName] eq $master && [$inst getLocation] eq $location} {
        continue
      }
      if {[$inst getLocation] ne $location} {
        incr moved
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set reroute [$net getName] $net
      }
    }
  }
  if {$::eco_route_mode eq "metal" && $moved > 0} {
    utl::error FLW 992 "ECO route: $moved cells moved in a metal-only change."
  }
  foreach net [dict values $reroute] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 993 "ECO route: [llength $changed] cells added or resized, $moved moved,\
    [dict size $reroute] nets to route."

  # ROUTE
  if {$::eco_route_mode eq "metal"} {
    eco_route_held [dict values $reroute] $route_args
    return
  }

  # Only the nets to route have lost their wires. Any other net whose wires
  # incremental global routing takes as well is routed afresh by the
  # detailed router, so such a loss is reported.
  set wired [eco_route_wired_nets]
  global_route -end_incremental
  set lost [expr {$wired - [eco_route_wired_nets]}]
  if {$lost > 0} {
    utl::warn FLW 996 "ECO route: global routing took the wires of $lost more nets."
  }

  # The router finds the pins' access points itself.
  detailed_route {*}$route_args
  if {![design_is_routed]} {
    utl::error FLW 994 "ECO route: nets are left unrouted."
  }
  set markers [drt::detailed_route_num_drvs]
  if {$markers > 0} {
    utl::error FLW 995 "ECO route: $markers routing violations are left."
  }

  # FILL
  if {[env_var_exists_and_non_empty FILL_CELLS]} {
    filler_placement $::env(FILL_CELLS)
    check_placement
  }
  global_connect
}

proc eco_route_wired_nets {} {
  set count 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr count
    }
  }
  return $count
}

# HELD NETS
# A metal-only change routes only its own nets, and every other wire stays
# where it is. Routing it in the database itself took the detailed router
# 35 minutes an iteration over the whole die and stopped in its third
# iteration with DRT-1231 on a scan enable pin of a net that the change
# does not touch, which the router had ripped up near a marker (run record
# "Revision A1, first routing round"). Here eco/held_prepare.tcl writes a
# scratch DEF in which every other routed net is a special net whose shapes
# are fixed, eco/held_route.tcl routes the scratch design (read from DEF)
# and writes the routed nets' wires, and those wires are replayed on this
# database. Each step runs in a process of its own, with the flow's thread
# count, and its log is the stage's.
#
# The router does not apply its corner spacing rule between a regular net
# and a special net, so the first round left new wires at the corners of
# held ones: 16 pairs on M2 and M3 that sign-off's routing and DRC checks
# found, each a new net and a held one (run record "Release run: make
# signoff from a clean checkout of bcda3b5"). So after each round
# eco/held_check.tcl runs the router's rule check on boxes around the new
# shapes, in this database, where every net is regular again. The nets with
# a new shape at a marker lose their wires and are routed again in the next
# round, in which the other nets at the marker are regular nets that keep
# their wires: the router applies its rules between them, and rips up a
# net that keeps its wires only at a marker of its own. Rounds stop when no
# marker is at a new shape; markers left after the last round are
# reported, and sign-off judges them.
set ::eco_held_rounds 6

proc eco_route_held {nets route_args} {
  set block [ord::get_db_block]
  set stem $::env(RESULTS_DIR)/5_4_eco_held
  set ::env(ECO_HELD_ODB) $stem.odb
  set ::env(ECO_HELD_NETS) ${stem}_nets.txt
  set ::env(ECO_HELD_DEF) $stem.def
  set ::env(ECO_HELD_WIRES) ${stem}_wires.txt
  set ::env(ECO_HELD_DRC) $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  set ::env(ECO_HELD_CHECK_ODB) ${stem}_check.odb
  set ::env(ECO_HELD_BOXES) ${stem}_boxes.txt

  # Nets to route, and the nets whose wires differ from the start's
  set to_route [dict create]
  foreach net $nets {
    dict set to_route [$net getName] 1
  }
  # Each net's shapes in the start database (none for the ECO's nets, whose
  # wires the edits took) and its shapes that are new, for the nets that the
  # rounds changed
  set ::eco_held_start [dict create]
  set ::eco_held_new [dict create]
  set first [dict size $to_route]

  for {set round 1} {$round <= $::eco_held_rounds} {incr round} {
    set ::env(ECO_HELD_MARKERS) $::env(REPORTS_DIR)/5_4_eco_held_markers_$round.rpt
    file delete -force $::env(ECO_HELD_DEF) $::env(ECO_HELD_WIRES) $::env(ECO_HELD_MARKERS)
    set names [lsort [dict keys $to_route]]
    set channel [open $::env(ECO_HELD_NETS) w]
    puts $channel [join $names \n]
    close $channel
    write_db $::env(ECO_HELD_ODB)
    utl::info FLW 1044 "ECO route: held nets, round $round, [llength $names] nets to route."

    foreach step {prepare route} {
      eco_held_step $step $round
    }
    set replayed [eco_route_replay $::env(ECO_HELD_WIRES)]
    if {$replayed != [llength $names]} {
      utl::error FLW 1032 "ECO route: $replayed of [llength $names] nets replayed."
    }
    if {![design_is_routed]} {
      utl::error FLW 994 "ECO route: nets are left unrouted."
    }

    # RULE CHECK AROUND THE CHANGED WIRES
    eco_held_boxes $::env(ECO_HELD_BOXES)
    write_db $::env(ECO_HELD_CHECK_ODB)
    eco_held_step check $round
    lassign [eco_held_markers $::env(ECO_HELD_MARKERS)] count afresh held
    file delete -force $::env(ECO_HELD_CHECK_ODB)
    utl::info FLW 1045 "ECO route: held nets, round $round: $count markers at new shapes of\
      [llength $afresh] nets, [llength $held] other nets at them."
    if {$count == 0} {
      break
    }
    if {$round == $::eco_held_rounds} {
      utl::warn FLW 1046 "ECO route: $count markers at new shapes are left after round $round,\
        listed in $::env(ECO_HELD_MARKERS)."
      break
    }
    # The nets with a new shape at a marker are routed afresh, and the other
    # nets at the marker join them with their wires, so that the router sees
    # both as regular nets.
    foreach name $afresh {
      odb::dbWire_destroy [[$block findNet $name] getWire]
    }
    set added {}
    foreach name $held {
      if {![dict exists $to_route $name]} {
        lappend added $name
        dict set to_route $name 1
      }
    }
    utl::info FLW 1052 "ECO route: round [expr {$round + 1}] routes [join $afresh {, }] afresh,\
      with [join $added {, }] added with their wires."
  }
  set again [expr {[dict size $to_route] - $first}]
  set changed [dict size $::eco_held_new]
  utl::info FLW 1047 "ECO route: $changed nets with new wires,\
    [expr {$changed - $first}] of them among the $again held nets routed again."
  file delete -force $::env(ECO_HELD_ODB) $::env(ECO_HELD_DEF)
  global_connect
}

proc eco_held_step {step round} {
  set log $::env(LOG_DIR)/5_4_eco_held_${step}_$round.log
  utl::info FLW 1030 "ECO route: held nets, step $step, log $log."
  if {[catch {exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
                $::eco_route_dir/held_$step.tcl >$log 2>@1} message]} {
    utl::error FLW 1031 "ECO route: held nets, step $step failed: $message"
  }
}

# Boxes for the rule check: squares of 15 um that lie within 1 um of a
# new shape, joined along each row where they are at most two squares
# apart and at most 105 um long, each grown by 1 um so that pairs of
# shapes across the edge between two boxes lie inside one. A check of one
# box over all the new wires (290 x 107 um) took 33 GB.
proc eco_held_boxes {file} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set side [expr {15 * $unit}]
  set margin $unit
  set squares [dict create]
  set shapes 0
  dict for {name new} $::eco_held_new {
    foreach shape $new {
      incr shapes
      lassign $shape layer x0 y0 x1 y1
      for {set x [expr {($x0 - $margin) / $side}]} {$x <= ($x1 + $margin) / $side} {incr x} {
        for {set y [expr {($y0 - $margin) / $side}]} {$y <= ($y1 + $margin) / $side} {incr y} {
          dict set squares $y $x 1
        }
      }
    }
  }
  set boxes {}
  foreach y [lsort -integer [dict keys $squares]] {
    set row [lsort -integer [dict keys [dict get $squares $y]]]
    set begin [lindex $row 0]
    set end $begin
    foreach x [concat [lrange $row 1 end] {{}}] {
      if {$x ne "" && $x <= $end + 2 && $x - $begin < 7} {
        set end $x
        continue
      }
      lappend boxes [list [expr {$begin * $side - $margin}] [expr {$y * $side - $margin}] \
        [expr {($end + 1) * $side + $margin}] [expr {($y + 1) * $side + $margin}]]
      set begin $x
      set end $x
    }
  }
  set channel [open $file w]
  puts $channel [join $boxes \n]
  close $channel
  if {[llength $boxes] == 0} {
    utl::error FLW 1048 "ECO route: no new shape to check."
  }
  utl::info FLW 1049 "ECO route: [llength $boxes] boxes to check around $shapes new shapes\
    of [dict size $::eco_held_new] nets."
}

# The markers of the rule check at a new shape (grown by 0.1 um) of one of
# their nets: their count, the nets with a new shape at them, and the other
# regular nets at them. Markers elsewhere were in the start database, where
# sign-off passed, and are not this step's.
proc eco_held_markers {file} {
  set block [ord::get_db_block]
  set unit [$block getDbUnitsPerMicron]
  set grow [expr {$unit / 10}]
  set channel [open $file]
  set text [read $channel]
  close $channel
  set count 0
  set afresh [dict create]
  set held [dict create]
  set types [dict create]
  set parts [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end]
  foreach part $parts {
    set lines [split $part \n]
    set type [string trim [lindex $lines 0]]
    set sources [lsearch -inline -regexp $lines {^\s*srcs:}]
    set bbox [lsearch -inline -regexp $lines {^\s*bbox}]
    if {$sources eq "" || ![regexp {\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)\s*-\s*\(\s*([-0-9.]+),\s*([-0-9.]+)\s*\)} \
                              $bbox -> x0 y0 x1 y1]} {
      utl::error FLW 1050 "ECO route: a marker of type $type in $file is not read."
    }
    set x0 [expr {round($x0 * $unit) - $grow}]
    set y0 [expr {round($y0 * $unit) - $grow}]
    set x1 [expr {round($x1 * $unit) + $grow}]
    set y1 [expr {round($y1 * $unit) + $grow}]
    set at_new {}
    set others {}
    foreach source [lrange [regexp -all -inline {\S+} $sources] 1 end] {
      if {![string match net:* $source]} {
        continue
      }
      set name [string range $source 4 end]
      set touched 0
      if {[dict exists $::eco_held_new $name]} {
        foreach shape [dict get $::eco_held_new $name] {
          lassign $shape layer sx0 sy0 sx1 sy1
          if {$sx0 <= $x1 && $x0 <= $sx1 && $sy0 <= $y1 && $y0 <= $sy1} {
            set touched 1
            break
          }
        }
      }
      set net [$block findNet $name]
      if {$touched} {
        lappend at_new $name
      } elseif {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend others $name
      }
    }
    if {[llength $at_new] == 0} {
      continue
    }
    incr count
    dict incr types $type
    foreach name $at_new {
      dict set afresh $name 1
    }
    foreach name $others {
      dict set held $name 1
    }
  }
  dict for {type number} $types {
    utl::info FLW 1051 "ECO route: $number markers of type $type at new shapes."
  }
  return [list $count [lsort [dict keys $afresh]] [lsort [dict keys $held]]]
}

# The wires written by eco/held_route.tcl, encoded step by step as the DEF
# reader encodes them. Each net's shapes are checked against the scratch's.
# A net that has wires here keeps them where the scratch's are the same, and
# takes the scratch's otherwise.
proc eco_route_replay {wires_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set channel [open $wires_file]
  set count 0
  set kept 0
  while {[gets $channel line] >= 0} {
    lassign $line name shapes steps
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 1033 "ECO route: net $name is missing."
    }
    incr count
    set wire [$net getWire]
    set before {}
    if {$wire ne "NULL"} {
      set before [eco_wire_shapes $wire]
      if {$before eq $shapes} {
        incr kept
        continue
      }
      odb::dbWire_destroy $wire
    }
    if {![dict exists $::eco_held_start $name]} {
      dict set ::eco_held_start $name $before
    }
    set wire [odb::dbWire_create $net]
    $encoder begin $wire
    foreach step $steps {
      set args [lrange $step 1 end]
      switch -- [lindex $step 0] {
        path {
          lassign $args layer type
          $encoder newPath [$tech findLayer $layer] $type
        }
        point {
          $encoder addPoint {*}$args
        }
        point_ext {
          $encoder addPoint {*}$args
        }
        via {
          set via_name [lindex $args 0]
          set via [$tech findVia $via_name]
          if {$via ne "NULL"} {
            $encoder addTechVia $via
            continue
          }
          set via [$block findVia $via_name]
          if {$via eq "NULL"} {
            utl::error FLW 1034 "ECO route: via $via_name of net $name is not in the database."
          }
          $encoder addVia $via
        }
        rect {
          $encoder addRect {*}$args
        }
        default {
          utl::error FLW 1034 "ECO route: net $name has a step [lindex $step 0] that is not replayed."
        }
      }
    }
    $encoder end
    if {[eco_wire_shapes $wire] ne $shapes} {
      utl::error FLW 1035 "ECO route: net $name has other shapes here than in the scratch design."
    }
    # The shapes that the start database did not have
    set start [dict create]
    foreach shape [dict get $::eco_held_start $name] {
      dict set start $shape 1
    }
    set new {}
    foreach shape $shapes {
      if {![dict exists $start $shape]} {
        lappend new $shape
      }
    }
    dict set ::eco_held_new $name $new
  }
  close $channel
  utl::info FLW 1036 "ECO route: wires of $count nets replayed, $kept of them unchanged."
  return $count
}

set ::eco_route_dir [file dirname [file normalize [info script]]]
source [file join $::eco_route_dir wire_shapes.tcl]
