# HELD NETS, THIRD STEP: THE ROUTER'S RULES AROUND THE NEW WIRES
# Run by eco/eco_route.tcl in a process of its own, on the ECO's database
# after the new wires were replayed, in which every net is a regular net
# again. In the scratch design the held nets were special nets, and the
# router does not apply its corner spacing rule between a regular net and a
# special net's shapes, so a new wire may sit at a corner of a held one.
# The router's own rule check is run here on boxes around the new wires,
# and its markers are written for eco/eco_route.tcl, which routes the held
# nets at a marker again with the new ones. This is a step of the ECO's
# routing; sign-off judges the result.
set database $::env(ECO_HELD_CHECK_ODB)
set boxes_file $::env(ECO_HELD_BOXES)
set markers_file $::env(ECO_HELD_MARKERS)

read_db $database
set block [ord::get_db_block]
set channel [open $boxes_file]
set boxes [split [string trim [read $channel]] \n]
close $channel
if {[llength $boxes] == 0} {
  utl::error FLW 1040 "Held nets: no box to check."
}
file delete -force $markers_file
set output [open $markers_file w]
set index 0
foreach box $boxes {
  if {[llength $box] != 4} {
    utl::error FLW 1041 "Held nets: box \"$box\" does not have four values."
  }
  incr index
  set report [file rootname $markers_file]_$index.rpt
  file delete -force $report
  drt::check_drc -box $box -output_file $report
  if {![file exists $report]} {
    utl::error FLW 1042 "Held nets: the rule check of box $index wrote no report."
  }
  set channel [open $report]
  puts -nonewline $output [read $channel]
  close $channel
  file delete $report
  utl::info FLW 1043 "Held nets: box $index of [llength $boxes] checked ($box)."
}
close $output
