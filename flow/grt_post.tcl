# SECOND HOLD ROUND AFTER GLOBAL ROUTING
# The flow repairs setup and hold on global-route parasitics, then legalizes
# the new buffers and routes their nets again. In the tree step of the
# sibling moves (4106dc3), its repair ended with every hold endpoint at
# 15.0 ps or more, but the legalizer then moved cells up to 19.4 um, most of
# them hold buffers crowded at the data macros' write inputs (all on the
# macros' west edge), and a probe of the written database with the fast
# corner alone read hold at -4.1 ps at u_data_w0_s0.u_macro/wd_in[5], -1.7
# and -0.8 ps at two macros of slice 3. The sixth full pass lost 12.5 ps
# there in the same way (+2.5 ps left, +0.7 ps at sign-off).
#
# This round repairs hold once more on the legalized database, with the same
# margins and port hold margin, and legalizes only the cells that it adds:
# every cell placed before it is locked, so the buffers that the first round
# placed stay where the slack was measured.
source [file join [file dirname [file normalize [info script]]] port_hold.tcl]

estimate_parasitics -global_routing
set hold_before [sta::worst_slack -min]
utl::info FLW 1010 [format "Second hold round: worst hold %.1f ps after legalization (margin %s ps)" \
  $hold_before $::env(HOLD_SLACK_MARGIN)]

set block [ord::get_db_block]
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [$inst getPlacementStatus]
}

set saved [port_hold_tighten]
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning \
  -skip_buffer_removal -verbose
port_hold_restore $saved

set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} {
    incr added
  } elseif {[dict get $before $name] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
global_route -start_incremental
detailed_placement
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_hold_round.rpt

estimate_parasitics -global_routing
set hold_after [sta::worst_slack -min]
set setup_after [sta::worst_slack -max]
utl::info FLW 1011 [format "Second hold round: %d cells added, worst hold %.1f ps, worst setup %.1f ps" \
  $added $hold_after $setup_after]

# The flow wrote the guides before this hook: write them again with the nets
# of this round.
write_guides $::env(RESULTS_DIR)/route.guide
