set views $::env(VIEWS_DIR)
set mode $::env(VIEWS_MODE)

# KIT VIEWS
# Only the reads after the marker line are judged, since the kit's own
# files warn on their own. OpenROAD links a netlist only over a technology.
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
foreach lef [concat $::env(TECH_LEF) $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
  read_lef $lef
}
puts "views: kit libraries read"

# NETLIST
read_verilog $views/rmac.v
link_design rmac

# PARASITICS
# A driver without a load (a dummy clock load, a spare gate, an unused macro
# output or input port) has no wire, so it has no net in the SPEF. Every
# other driver must have one.
read_spef $views/rmac.spef
set block [ord::get_db_block]
with_output_to_variable annotation {report_parasitic_annotation -report_unannotated}
set unloaded 0
set missing {}
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {[regexp {^Found (\d+) partially} $name -> partial] && $partial > 0} {
    puts "ERROR views: rmac.spef annotates $partial nets of rmac.v in part"
    exit 1
  }
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set term [$block findITerm $name]
  if {$term eq "NULL"} {
    set term [$block findBTerm $name]
  }
  if {$term eq "NULL"} {
    puts "ERROR views: no driver $name in rmac.v"
    exit 1
  }
  set net [$term getNet]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    lappend missing $name
  } else {
    incr unloaded
  }
}
if {[llength $missing] > 0} {
  puts "ERROR views: rmac.spef lacks the nets of [llength $missing] loaded drivers, [lrange $missing 0 3]"
  exit 1
}
puts "views: rmac.spef has the net of every loaded driver, and $unloaded drivers have no load"

# CONSTRAINTS
# The worst slack at the slow corner shows that the views time together. It
# is a reference figure, not sign-off's.
read_sdc $views/rmac_$mode.sdc
report_worst_slack -max
puts "views: rmac.v with [llength [get_cells *]] cells, rmac.spef and rmac_$mode.sdc with [llength [all_clocks]] clocks"
