# ECO ROUTING ROUND
# eco_route_begin runs before the edits, eco_route after them with the nets
# whose connections the edits changed. The router keeps the wires of every
# net that still has them: its first three iterations route only the nets
# without wires, and later ones rip up only the nets at a marker. So only the
# wires of the nets to route are destroyed, and every other net keeps its
# wires and its guides. Clearing the guides of the other nets stopped the
# router from mending markers on them.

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
  # them unrouted.
  global_route -start_incremental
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
  # Only the nets to route have lost their wires. Any other net whose wires
  # incremental global routing takes as well is routed afresh by the
  # detailed router, so such a loss is reported.
  set wired [eco_route_wired_nets]
  global_route -end_incremental
  set lost [expr {$wired - [eco_route_wired_nets]}]
  if {$lost > 0} {
    utl::warn FLW 996 "ECO route: global routing took the wires of $lost more nets."
  }

  # The router finds the pins' access points itself in every mode. A0's
  # database does not hold one for every pin: revision A1's round on the
  # seventh pass's final database, told to reuse them (-no_pin_access),
  # stopped in its third iteration with DRT-1231 at
  # u_slice_s2.fill_line[123]/SE, on the scan enable net, which the rewire
  # does not touch, when the router ripped that net up near a marker.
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
