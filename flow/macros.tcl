# MACRO GEOMETRY
set channel 20.0          ;# between the pin edges of a pair
set end_width 12.0        ;# west and east ends of the strip
set y_grid 2.16           ;# rows and M4 tracks coincide every 2.16 um

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x0 [ord::dbu_to_microns [$core xMin]]
set core_y0 [ord::dbu_to_microns [$core yMin]]
set core_width [ord::dbu_to_microns [$core dx]]
set core_height [ord::dbu_to_microns [$core dy]]

# MACROS BY NAME
set data {}
set tags {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {$master eq "fakeram_256x128"} {
    if {![regexp {data_w(\d+)_s(\d+)} $name -> way slice]} {
      utl::error FLW 902 "Data macro $name does not name its way and slice."
    }
    dict set data $slice,$way $inst
  } elseif {$master eq "fakeram_256x64"} {
    if {![regexp {tag_w(\d+)} $name -> way]} {
      utl::error FLW 903 "Tag macro $name does not name its way."
    }
    dict set tags $way $inst
  }
}
if {[dict size $data] != 16 || [dict size $tags] != 4} {
  utl::error FLW 904 "Found [dict size $data] data and [dict size $tags] tag macros, expected 16 and 4."
}

set data_master [[dict get $data 0,0] getMaster]
set tag_master [[dict get $tags 0] getMaster]
set data_width [ord::dbu_to_microns [$data_master getWidth]]
set data_height [ord::dbu_to_microns [$data_master getHeight]]
set tag_width [ord::dbu_to_microns [$tag_master getWidth]]
set tag_height [ord::dbu_to_microns [$tag_master getHeight]]

# STRIP
# Each slice holds two pairs, and each pair faces its pins into its channel.
set pair_width [expr {2 * $data_width + $channel}]
set slice_width [expr {2 * $pair_width}]
set control_width [expr {$core_width - 2 * $end_width - 4 * $slice_width}]
set slice_x [list \
  [expr {$core_x0 + $end_width}] \
  [expr {$core_x0 + $end_width + $slice_width}] \
  [expr {$core_x0 + $end_width + 2 * $slice_width + $control_width}] \
  [expr {$core_x0 + $end_width + 3 * $slice_width + $control_width}]]
set control_x [expr {$core_x0 + $end_width + 2 * $slice_width}]
set macro_y [expr {$core_y0 + $y_grid * round(($core_height - $data_height) / 2 / $y_grid)}]
utl::info FLW 905 [format "Slice %.2f um, control region %.2f um, bands %.2f um" \
  $slice_width $control_width [expr {$macro_y - $core_y0}]]

# DATA MACROS
# Ways 0 and 1 form the west pair of a slice, ways 2 and 3 the east pair.
# The pair's west macro is mirrored so that its pins face east.
for {set slice 0} {$slice < 4} {incr slice} {
  for {set way 0} {$way < 4} {incr way} {
    set pair_x [expr {[lindex $slice_x $slice] + ($way / 2) * $pair_width}]
    if {$way % 2 == 0} {
      set x $pair_x
      set orient MY
    } else {
      set x [expr {$pair_x + $data_width + $channel}]
      set orient R0
    }
    place_macro -macro_name [[dict get $data $slice,$way] getName] \
      -location [list $x $macro_y] -orientation $orient
  }
}

# TAG MACROS
# Two columns of two face an inner channel in the middle of the control region.
# The lowest pins of a tag macro sit 0.048 um above its edge, closer to an
# abutting macro's M4 obstruction than the spacing rule allows, so the two
# macros of a column stand one grid step apart.
set tag_gap $y_grid
set tag_pair_x [expr {$control_x + ($control_width - 2 * $tag_width - $channel) / 2}]
foreach way {0 1 2 3} {
  if {$way < 2} {
    set x $tag_pair_x
    set orient MY
  } else {
    set x [expr {$tag_pair_x + $tag_width + $channel}]
    set orient R0
  }
  set y [expr {$macro_y + ($way % 2) * ($tag_height + $tag_gap)}]
  place_macro -macro_name [[dict get $tags $way] getName] -location [list $x $y] -orientation $orient
}
