# HELD NETS, SECOND STEP: ROUTING THE SCRATCH DESIGN
# Run by eco/eco_route.tcl in a process of its own. Reads the scratch DEF of
# eco/held_prepare.tcl, in which only the nets to route are regular nets,
# routes them globally and in detail, and writes each one's wires as a list
# of wire encoder steps, which eco/eco_route.tcl replays on the ECO's
# database. The scratch session is read from DEF, not from a database.
set scratch_def $::env(ECO_HELD_DEF)
set route_list $::env(ECO_HELD_NETS)
set wires_file $::env(ECO_HELD_WIRES)

read_lef $::env(TECH_LEF)
foreach lef $::env(SC_LEF) {
  read_lef $lef
}
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $scratch_def
set block [ord::get_db_block]

set channel [open $route_list]
set names [split [string trim [read $channel]] \n]
close $channel
set regular 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
    incr regular
  }
}
if {$regular != [llength $names]} {
  utl::error FLW 1023 "Held nets: the scratch design has $regular regular nets, not [llength $names]."
}

# GLOBAL ROUTING
# The flow's layers and adjustments (the platform's, and half of M2 as in
# the flow's global routing step). The held nets' shapes count as
# obstructions.
source $::env(FASTROUTE_TCL)
set_global_routing_layer_adjustment M2 0.5
global_route -allow_congestion -verbose

# DETAILED ROUTING
detailed_route -output_drc $::env(ECO_HELD_DRC) -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
# Markers left here are between a routed net and a held one, which the
# router cannot move. The wires are written all the same: the round's rule
# check finds such a marker at a new shape in the ECO's database, and the
# next round routes the net afresh beside the held net, made regular with
# its wires, which the router may then move.
set markers [drt::detailed_route_num_drvs]
if {$markers > 0} {
  utl::warn FLW 1024 "Held nets: $markers routing violations are left, for the round's rule check."
}
if {![design_is_routed]} {
  utl::error FLW 1025 "Held nets: nets are left unrouted."
}

# WIRES
# The scratch design is written as DEF, and each routed net's wiring is
# read from it as the DEF reader reads it: a path per layer statement, its
# points (with "*" for the coordinate that repeats), vias and patches. One
# line per net: its name, its shapes in the scratch design and the steps,
# which eco/eco_route.tcl replays with the wire encoder.
source [file join [file dirname [file normalize [info script]]] wire_shapes.tcl]
set routed_def [file rootname $scratch_def]_routed.def
write_def $routed_def
set wanted [dict create]
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net getWire] eq "NULL"} {
    utl::error FLW 1026 "Held nets: net $name has no wires in the scratch design."
  }
  dict set wanted $name [eco_wire_shapes [$net getWire]]
}

proc held_steps {name text} {
  set tokens [regexp -all -inline {\S+} $text]
  set routed [lsearch -exact $tokens +]
  set steps {}
  set x ""
  set y ""
  set state none
  for {set index 0} {$index < [llength $tokens]} {incr index} {
    set token [lindex $tokens $index]
    if {$state eq "none"} {
      if {$token eq "+" && [lindex $tokens [expr {$index + 1}]] eq "ROUTED"} {
        set state path
        incr index
      }
      continue
    }
    switch -- $token {
      + {
        # Any later statement of the net ends its wiring.
        set state none
      }
      ; {
        break
      }
      NEW {
        set state path
      }
      ( {
        set close [lsearch -exact -start $index $tokens )]
        set values [lrange $tokens [expr {$index + 1}] [expr {$close - 1}]]
        if {[llength $values] ni {2 3}} {
          utl::error FLW 1027 "Held nets: net $name has a point of [llength $values] values."
        }
        if {[lindex $values 0] ne "*"} {
          set x [lindex $values 0]
        }
        if {[lindex $values 1] ne "*"} {
          set y [lindex $values 1]
        }
        if {[llength $values] == 3} {
          lappend steps [list point_ext $x $y [lindex $values 2]]
        } else {
          lappend steps [list point $x $y]
        }
        set index $close
      }
      RECT {
        set values [lrange $tokens [expr {$index + 2}] [expr {$index + 5}]]
        if {[lindex $tokens [expr {$index + 1}]] ne "(" || [lindex $tokens [expr {$index + 6}]] ne ")"} {
          utl::error FLW 1028 "Held nets: net $name has a patch that is not read."
        }
        lappend steps [list rect {*}$values]
        set index [expr {$index + 6}]
      }
      default {
        if {$state eq "path"} {
          lappend steps [list path $token ROUTED]
          set state wire
        } elseif {[regexp {^(MASK|VIRTUAL|TAPER|TAPERRULE|STYLE|SHAPE)$} $token]} {
          utl::error FLW 1028 "Held nets: net $name has a $token statement, which is not replayed."
        } else {
          lappend steps [list via $token]
        }
      }
    }
  }
  return $steps
}

set channel [open $routed_def]
set output [open $wires_file w]
set in_nets 0
set current ""
set text ""
set written 0
while {[gets $channel line] >= 0} {
  if {!$in_nets} {
    if {[regexp {^NETS\s} $line]} {
      set in_nets 1
    }
    continue
  }
  if {[regexp {^END NETS} $line]} {
    break
  }
  if {$current eq ""} {
    if {[regexp {^\s*-\s+(\S+)} $line -> def_name]} {
      # DEF escapes brackets and other characters with a backslash, as the
      # database's names keep them.
      if {[dict exists $wanted $def_name]} {
        set current $def_name
        set text $line
      } else {
        continue
      }
    } else {
      continue
    }
  } else {
    append text " " $line
  }
  if {[regexp {;\s*$} $line]} {
    puts $output [list $current [dict get $wanted $current] [held_steps $current $text]]
    incr written
    set current ""
  }
}
close $channel
close $output
if {$written != [dict size $wanted]} {
  utl::error FLW 1029 "Held nets: wires of $written of [dict size $wanted] nets found in $routed_def."
}
utl::info FLW 1029 "Held nets: wires of $written nets written to $wires_file."
