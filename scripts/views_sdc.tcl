set mode $::env(SIGNOFF_MODE)

# CORNERS AND PARASITICS
# Both flow corners are loaded, as in the flow, since the port budgets refer
# to the register whose clock arrival is nearest the mean at every corner.
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(VIEWS_DATABASE)
read_spef -corner slow $::env(VIEWS_SPEF)
read_spef -corner fast $::env(VIEWS_SPEF)

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

set sdc $::env(VIEWS_DIR)/rmac_$mode.sdc
write_sdc -no_timestamp $sdc
if {![file exists $sdc] || [file size $sdc] == 0} {
  puts "ERROR views: $sdc was not written"
  exit 1
}
puts "views: $sdc"
