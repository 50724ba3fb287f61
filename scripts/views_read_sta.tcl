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

# NETLIST, PARASITICS AND CONSTRAINTS
read_verilog $views/rmac.v
link_design rmac
read_spef $views/rmac.spef
report_parasitic_annotation
read_sdc $views/rmac_$mode.sdc
puts "views: rmac.v with [llength [get_cells *]] cells, rmac.spef and rmac_$mode.sdc with [llength [all_clocks]] clocks"
