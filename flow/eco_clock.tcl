# CLOCK SINK MOVES ON THE ROUTED DATABASE
# Register clock pins of high slew far from their leaf buffer move to a
# nearer leaf that clocks them alike (clock_sibling_moves in
# flow/cts_sinks.tcl, which the tree step runs too), and the router connects
# the changed leaf nets again with every other wire kept. This runs after
# flow/eco.tcl, on the database and parasitics that it wrote, and writes
# both again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_1_grt.sdc
set ::clock_tree_built 1
source $::env(RMAC_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(RESULTS_DIR)/5_4_eco.spef
set flow_dir [file dirname [file normalize [info script]]]
source [file join $flow_dir cts_sinks.tcl]
source [file join $flow_dir .. eco eco_route.tcl]

# MOVES AND ROUTE
# The sinks are chosen by slew with both corners loaded (the larger of the
# two), which ranked the sixth pass's pins as sign-off's TT reading did:
# only those at eco_sink_slew or more move, so that the clocks of the
# other far sinks (merge and fill lines that launch into the data macros)
# stay as timed.
# The moves are held off. Their routing round on the sixth pass's database
# had 519 markers after the router's first iteration and 494 after its
# second, 31 minutes and up to 44 GB each, since the router steps through
# the whole die in every iteration; it was stopped early in its fourth
# iteration, so whether it would have ended clean is not known. The stage
# lists the moves it would make and keeps the database.
set eco_clock_route 0
set eco_sink_slew 50.0
clock_sibling_moves 1 $eco_sink_slew
if {$::clock_sibling_planned == 0} {
  utl::info FLW 1004 "ECO clock: no sink to move, the database is kept."
} elseif {!$eco_clock_route} {
  utl::warn FLW 1006 "ECO clock: $::clock_sibling_planned sinks to move, held off; the database is kept."
} else {
  source $::env(FASTROUTE_TCL)
  source $::env(PRE_GLOBAL_ROUTE_TCL)
  eco_route_begin metal
  set nets [clock_sibling_moves 0 $eco_sink_slew]
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_5_eco_clock_drc.rpt \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
  eco_route $nets $route_args
  orfs_write_db $::env(RESULTS_DIR)/5_4_eco.odb

  # PARASITICS AND TIMING
  # Extracted only after the database is written: extraction re-encodes
  # the wires and drops the router's patch shapes.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/5_4_eco.spef
  read_spef $::env(RESULTS_DIR)/5_4_eco.spef
  foreach corner {slow fast} {
    utl::info FLW 1005 [format "ECO clock %s: setup %.1f ps, hold %.1f ps" $corner \
      [sta::worst_slack -max -corner $corner] [sta::worst_slack -min -corner $corner]]
  }
}
