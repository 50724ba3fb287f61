set corner $::env(VIEWS_CORNER)
set corner_libraries {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
if {![dict exists $corner_libraries $corner]} {
  puts "ERROR views: unknown corner $corner"
  exit 1
}

# ONE CORNER
# Only this corner is loaded. With several, the model of the fast corner
# takes the clock-to-output of the slow one.
define_corners $corner
foreach library [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $library
}
read_db $::env(VIEWS_DATABASE)
read_spef -corner $corner $::env(VIEWS_SPEF)
report_parasitic_annotation

# CONSTRAINTS
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# TIMING MODEL
set lib $::env(VIEWS_DIR)/rmac_$corner.lib
write_timing_model -scene $corner -library_name rmac_$corner -cell_name rmac $lib

set channel [open $lib]
set text [read $channel]
close $channel
if {![regexp {cell\s*\(\s*"?rmac"?\s*\)} $text] || ![regexp {timing_type\s*:\s*"?setup_rising} $text]} {
  puts "ERROR views: $lib has no rmac cell or no setup arcs"
  exit 1
}
puts "views: $lib"
