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
# and writes the new nets' wires, and those wires are replayed on this
# database. Both steps run in processes of their own, with the flow's
# thread count, and their logs are the stage's.
proc eco_route_held {nets route_args} {
  set stem $::env(RESULTS_DIR)/5_4_eco_held
  set ::env(ECO_HELD_ODB) $stem.odb
  set ::env(ECO_HELD_NETS) ${stem}_nets.txt
  set ::env(ECO_HELD_DEF) $stem.def
  set ::env(ECO_HELD_WIRES) ${stem}_wires.txt
  set ::env(ECO_HELD_DRC) $::env(REPORTS_DIR)/5_4_eco_drc.rpt
  file delete -force $::env(ECO_HELD_DEF) $::env(ECO_HELD_WIRES)

  set names {}
  foreach net $nets {
    lappend names [$net getName]
  }
  set channel [open $::env(ECO_HELD_NETS) w]
  puts $channel [join [lsort $names] \n]
  close $channel
  write_db $::env(ECO_HELD_ODB)

  foreach step {prepare route} {
    set log $::env(LOG_DIR)/5_4_eco_held_$step.log
    utl::info FLW 1030 "ECO route: held nets, step $step, log $log."
    if {[catch {exec $::env(OPENROAD_EXE) -exit -no_splash -threads $::env(NUM_CORES) \
                  $::eco_route_dir/held_$step.tcl >$log 2>@1} message]} {
      utl::error FLW 1031 "ECO route: held nets, step $step failed: $message"
    }
  }
  set replayed [eco_route_replay $::env(ECO_HELD_WIRES)]
  if {$replayed != [llength $names]} {
    utl::error FLW 1032 "ECO route: $replayed of [llength $names] nets replayed."
  }
  if {![design_is_routed]} {
    utl::error FLW 994 "ECO route: nets are left unrouted."
  }
  file delete -force $::env(ECO_HELD_ODB) $::env(ECO_HELD_DEF)
  global_connect
}

# The wires written by eco/held_route.tcl, encoded step by step as the DEF
# reader encodes them. Each net's shapes are checked against the scratch's.
proc eco_route_replay {wires_file} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set encoder [odb::dbWireEncoder]
  set channel [open $wires_file]
  set count 0
  while {[gets $channel line] >= 0} {
    lassign $line name shapes steps
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] ne "NULL"} {
      utl::error FLW 1033 "ECO route: net $name is missing or already has wires."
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
    incr count
  }
  close $channel
  utl::info FLW 1036 "ECO route: wires of $count nets replayed."
  return $count
}

set ::eco_route_dir [file dirname [file normalize [info script]]]
source [file join $::eco_route_dir wire_shapes.tcl]
