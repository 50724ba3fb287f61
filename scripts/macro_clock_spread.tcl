set corner $::env(VIEWS_CORNER)
set corner_libraries {slow WC_NLDM_LIB_FILES typical TC_NLDM_LIB_FILES fast BC_NLDM_LIB_FILES}
if {![dict exists $corner_libraries $corner]} {
  puts "ERROR spread: unknown corner $corner"
  exit 1
}

# ONE CORNER
define_corners $corner
foreach library [concat $::env([dict get $corner_libraries $corner]) $::env(ADDITIONAL_LIBS)] {
  read_liberty -corner $corner $library
}
read_db $::env(VIEWS_DATABASE)
read_spef -corner $corner $::env(VIEWS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# REGISTER MEAN
# Every core_clk register clock pin, macros excluded.
set sum 0.0
set count 0
foreach pin [get_pins -hierarchical */CLK] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    continue
  }
  if {[string match *reg_clk* [get_full_name [get_nets -of_objects $pin]]]} {
    continue
  }
  set sum [expr {$sum + $arrival}]
  incr count
}
if {$count == 0} {
  puts "ERROR spread: no register clock arrival"
  exit 1
}
set mean [expr {$sum / $count}]

# MACRO CLOCK PINS
set offsets {}
set macro_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macro_pins [get_pins "[$inst getName]/clk"]
  }
}
foreach pin $macro_pins {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || $arrival > 1e6} {
    puts "ERROR spread: [get_full_name $pin] has no clock arrival"
    exit 1
  }
  lappend offsets [expr {$arrival - $mean}]
  puts [format "spread %s %s %.1f ps (%+.1f ps from the register mean)" $corner [get_full_name $pin] $arrival \
    [expr {$arrival - $mean}]]
}
if {[llength $offsets] != 20} {
  puts "ERROR spread: [llength $offsets] macro clock pins found, 20 expected"
  exit 1
}
set offsets [lsort -real $offsets]
puts [format "spread %s: register mean %.1f ps over %d pins, macros %+.1f to %+.1f ps from it, spread %.1f ps" \
  $corner $mean $count [lindex $offsets 0] [lindex $offsets end] [expr {[lindex $offsets end] - [lindex $offsets 0]}]]
