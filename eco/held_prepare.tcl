# HELD NETS, FIRST STEP: THE SCRATCH DESIGN
# Run by eco/eco_route.tcl in a process of its own. Reads the ECO's database,
# in which the nets to route have no wires, and writes a DEF in which every
# other routed net is a special net whose wires are fixed shapes. The
# detailed router neither rips up nor reroutes special nets, so routing that
# DEF changes only the nets to route. The database itself is not written.
# The nets to route are the ECO's nets without wires in the first round;
# later rounds add held nets with their wires (see eco/eco_route.tcl).
set database $::env(ECO_HELD_ODB)
set route_list $::env(ECO_HELD_NETS)
set scratch_def $::env(ECO_HELD_DEF)

read_db $database
set block [ord::get_db_block]

set channel [open $route_list]
set to_route [dict create]
foreach name [split [string trim [read $channel]] \n] {
  dict set to_route $name 1
}
close $channel

set path_itr [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set held 0
set unwired [dict create]
set boxes 0
set vias 0
foreach net [$block getNets] {
  if {[$net isSpecial]} {
    continue
  }
  set name [$net getName]
  set wire [$net getWire]
  # A net to route keeps the wires that it has: the ECO's nets have none in
  # the first round, and in later rounds they and the held nets at a marker
  # of the rule check keep theirs, which the router mends at its markers.
  if {[dict exists $to_route $name]} {
    continue
  }
  # A net without wires that is not to be routed (one with a single pin,
  # for one) is held too, so that the router leaves it as it is.
  if {$wire eq "NULL"} {
    set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
    dict incr unwired $pins
    $net setSpecial
    continue
  }
  # Each shape of the wire, as the wire's own decoder gives it (segments
  # with their end extensions, patches and vias), becomes a shape of the
  # special wire.
  set swire [odb::dbSWire_create $net ROUTED]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set location [$shape getViaXY]
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        if {$via eq "NULL"} {
          utl::error FLW 1021 "Held nets: a via of net $name has no definition."
        }
        odb::dbSBox_create $swire $via [lindex $location 0] [lindex $location 1] NONE
        incr vias
      } else {
        set box [$shape getBox]
        odb::dbSBox_create $swire [$shape getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
        incr boxes
      }
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
utl::info FLW 1022 "Held nets: $held nets held as special nets ($boxes wire shapes, $vias vias),\
  [dict size $to_route] nets to route."
dict for {pins count} $unwired {
  utl::info FLW 1037 "Held nets: $count nets with $pins pins and no wires held as they are."
}
write_def $scratch_def
