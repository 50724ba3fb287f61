# PIN LAYERS
set vertical_layer M5
set horizontal_layer M4
set pin_width 0.024
set pin_depth 0.192

set block [ord::get_db_block]
set die [$block getDieArea]
set die_top [ord::dbu_to_microns [$die yMax]]

# Spread pins evenly over a span of one edge, each on a routing track.
proc spread_pins {names edge low high} {
  upvar 1 vertical_layer vertical_layer horizontal_layer horizontal_layer
  upvar 1 pin_width pin_width pin_depth pin_depth die_top die_top
  set count [llength $names]
  set step [expr {($high - $low) / $count}]
  set index 0
  foreach name $names {
    set along [expr {$low + ($index + 0.5) * $step}]
    set along [expr {0.012 + 0.048 * round(($along - 0.012) / 0.048)}]
    switch $edge {
      north { place_pin -pin_name $name -layer $vertical_layer -location [list $along $die_top] \
                -pin_size [list $pin_width $pin_depth] -force_to_die_boundary }
      south { place_pin -pin_name $name -layer $vertical_layer -location [list $along 0] \
                -pin_size [list $pin_width $pin_depth] -force_to_die_boundary }
      west  { place_pin -pin_name $name -layer $horizontal_layer -location [list 0 $along] \
                -pin_size [list $pin_depth $pin_width] -force_to_die_boundary }
    }
    incr index
  }
}

# SLICE SPANS
# Slice s spans its four data macros, which the macro step has placed.
set slice_low {}
set slice_high {}
for {set slice 0} {$slice < 4} {incr slice} {
  set low 1e9
  set high -1e9
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram_256x128" && [regexp "data_w\\d+_s$slice\\M" [$inst getName]]} {
      set box [$inst getBBox]
      set low [expr {min($low, [ord::dbu_to_microns [$box xMin]])}]
      set high [expr {max($high, [ord::dbu_to_microns [$box xMax]])}]
    }
  }
  lappend slice_low $low
  lappend slice_high $high
}
set control_low [lindex $slice_high 1]
set control_high [lindex $slice_low 2]

# PORTS BY NAME
# Each 512-bit bus and its byte enables are cut into four slices of bits.
set north_buses {fd_data hw_data hw_be}
set south_buses {wt_data wt_be rsp_data}
set north_control {fr fd fl hw}
set south_control {lk wt rsp}
set west_order {scan_in reg_req reg_we reg_addr reg_wdata reg_clk reg_rst_n core_clk core_rst_n scan_en reg_ack reg_rdata scan_out}

set bus_width {fd_data 512 hw_data 512 hw_be 64 wt_data 512 wt_be 64 rsp_data 512}
set north_slices {{} {} {} {}}
set south_slices {{} {} {} {}}
set north_pins {}
set south_pins {}
set west_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set bit 0
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> bus bit]} {
    set bus $name
  }
  set interface [lindex [split $bus _] 0]
  if {$bus in $north_buses || $bus in $south_buses} {
    set slice [expr {$bit / ([dict get $bus_width $bus] / 4)}]
    set key [list [lsearch [concat $north_buses $south_buses] $bus] $bit $name]
    if {$bus in $north_buses} {
      lset north_slices $slice [concat [lindex $north_slices $slice] [list $key]]
    } else {
      lset south_slices $slice [concat [lindex $south_slices $slice] [list $key]]
    }
  } elseif {$interface in $north_control} {
    lappend north_pins [list [lsearch $north_control $interface] $bus $bit $name]
  } elseif {$interface in $south_control} {
    lappend south_pins [list [lsearch $south_control $interface] $bus $bit $name]
  } elseif {$bus in $west_order} {
    lappend west_pins [list [lsearch $west_order $bus] $bit $name]
  } else {
    utl::error FLW 906 "Port $name belongs to no edge."
  }
}

proc sorted_names {keys} {
  set names {}
  foreach key [lsort -index 0 -integer [lsort -index end-2 [lsort -index end-1 -integer $keys]]] {
    lappend names [lindex $key end]
  }
  return $names
}

# NORTH AND SOUTH BUSES
for {set slice 0} {$slice < 4} {incr slice} {
  set low [lindex $slice_low $slice]
  set high [lindex $slice_high $slice]
  spread_pins [sorted_names [lindex $north_slices $slice]] north $low $high
  spread_pins [sorted_names [lindex $south_slices $slice]] south $low $high
}

# CONTROL PINS
spread_pins [sorted_names $north_pins] north $control_low $control_high
spread_pins [sorted_names $south_pins] south $control_low $control_high

# WEST EDGE
set core [$block getCoreArea]
spread_pins [sorted_names $west_pins] west [ord::dbu_to_microns [$core yMin]] [ord::dbu_to_microns [$core yMax]]

utl::info FLW 907 "Placed [llength [$block getBTerms]] pins."
