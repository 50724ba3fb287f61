# REVISION A1 ON A0'S FINAL DATABASE
# A0's database is read where A0's flow left it, so its own results stay
# untouched. The result takes the place of the routed database in A1's work
# folder, whose final stage and GDS are the flow's.
source $::env(SCRIPTS_DIR)/load.tcl
source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set start $::env(A1_START)
log_cmd read_db $start
log_cmd read_sdc [file rootname $start].sdc
source $::env(LAYER_PARASITICS_FILE)

source $::env(A1_ROUTE_TCL)
source $::env(A1_REWIRE_TCL)

# Each spare's pin connections, to find the spares that the ECO took
proc spare_connections {} {
  set connections [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match spare_* [$inst getName]]} {
      continue
    }
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
    }
    dict set connections [$inst getName] $pins
  }
  return $connections
}

set before [spare_connections]

# EDIT AND ROUTE
# Global routing's layer adjustments are the flow's, so that the new wires
# see the same resources as A0's.
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
eco_route_begin metal
set nets [a1_rewire]
if {[llength $nets] == 0} {
  utl::error FLW 980 "A1: the rewire changed no net."
}
utl::info FLW 981 "A1: [llength $nets] nets changed by the rewire."
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
eco_route $nets $route_args

# SPARES TAKEN
set after [spare_connections]
set used {}
dict for {name pins} $before {
  if {![dict exists $after $name] || [dict get $after $name] ne $pins} {
    lappend used $name
  }
}
if {[llength $used] == 0} {
  utl::error FLW 982 "A1: no spare cell was connected."
}
set spares_file [open $::env(A1_SPARES) w]
puts $spares_file [join [lsort $used] \n]
close $spares_file
utl::info FLW 983 "A1: [llength $used] spare cells used, listed in $::env(A1_SPARES)."

global_connect
write_db $::env(RESULTS_DIR)/5_4_eco.odb
