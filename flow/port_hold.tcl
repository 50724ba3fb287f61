# PORT HOLD MARGIN FOR REPAIR
# Hold repair after the tree (flow/post_cts.tcl) and after global routing
# (flow/grt.tcl, flow/grt_post.tcl) sees every input port's minimum delay
# lowered by ::port_hold_margin, so that paths from data inputs are repaired
# to that much more hold slack than the flow's HOLD_SLACK_MARGIN. The
# constraints are put back after the repair: the SDC that each stage writes,
# and the sign-off, keep the specification's port budgets.
#
# Why: a port path's hold counts from the mean register clock arrival, which
# the sign-off measures again on the routed database, to a capture register
# that may sit behind a clock gate. In the fourth full pass, global-route
# repair left every hold endpoint at 15 ps or more with estimated clock
# wires, and the routed database missed hold at FF by 6.4 ps on 15 paths
# from fd_data into slice 1's fill registers, captured 57 ps after the
# reference register: an error of 21.4 ps on port paths that flop-to-flop
# paths, whose two clocks move together, did not show.
set ::port_hold_margin 30.0

# The minimum input delays now in force, as lines of the written SDC. A line
# that sets no minimum of its own (a port with one delay for both, as the
# resets have) is left out.
proc port_hold_lines {} {
  set path [file join [pwd] "port_hold_[pid].sdc"]
  write_sdc $path
  set file [open $path]
  set text [read $file]
  close $file
  file delete $path
  set lines {}
  foreach line [split $text "\n"] {
    if {![regexp {^set_input_delay\s+(-?[0-9.eE+-]+)\s+(.*)$} $line -> value rest]} {
      continue
    }
    if {![regexp {(^| )-min( |$)} $rest]} {
      continue
    }
    # Without -add_delay the line replaces the delay of its port, clock and
    # reference pin; with it, OpenSTA keeps the smaller of the two minima.
    set rest [string map {" -add_delay" ""} $rest]
    lappend lines [list $value $rest]
  }
  if {[llength $lines] == 0} {
    utl::error FLW 970 "Port hold margin: the SDC in force sets no minimum input delay."
  }
  return $lines
}

# Lowers every minimum input delay by the margin and returns the lines that
# put them back.
proc port_hold_tighten {} {
  set lines [port_hold_lines]
  foreach entry $lines {
    lassign $entry value rest
    eval set_input_delay [expr {$value - $::port_hold_margin}] $rest
  }
  utl::info FLW 971 [format "Port hold margin: %d minimum input delays lowered by %.1f ps for repair" \
    [llength $lines] $::port_hold_margin]
  return $lines
}

proc port_hold_restore {lines} {
  foreach entry $lines {
    lassign $entry value rest
    eval set_input_delay $value $rest
  }
  # The check: no minimum input delay may stay lowered.
  set now [dict create]
  foreach entry [port_hold_lines] {
    lassign $entry value rest
    dict set now $rest $value
  }
  foreach entry $lines {
    lassign $entry value rest
    if {![dict exists $now $rest] || abs([dict get $now $rest] - $value) > 1e-6} {
      utl::error FLW 972 "Port hold margin: a minimum input delay was not restored: $rest"
    }
  }
  utl::info FLW 973 [format "Port hold margin: %d minimum input delays restored" [llength $lines]]
}
