# OUTLINE
# The outline is fixed: a core of 574.56 x 143.64 um (4:1, a whole number of
# rows and sites) with a margin of 2.16 um, a die of 578.88 x 147.96 um
# (85,652 um2). It was sized for 12,800 um2 of final standard cells beside
# the macros at 46% utilization (the plan's floorplan section), and does not
# follow the netlist's cell area.
set core_width 574.56
set core_height 143.64
# Die to core margin, a whole number of rows and of M4 tracks.
set margin 2.16
set row_height 0.27
set site_width 0.054
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

foreach {name value step} [list core_height $core_height $row_height core_width $core_width $site_width margin $margin $row_height] {
  set steps [expr {$value / $step}]
  if {abs($steps - round($steps)) > 1e-6} {
    utl::error FLW 902 "The $name of $value um is not a whole number of $step um steps."
  }
}

set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}
utl::info FLW 901 [format "Macro area %.0f um2, core %.3f x %.3f um, die %.3f x %.3f um (%.0f um2), %.0f um2 left for cells at 46%%" \
  $macro_area $core_width $core_height $die_width $die_height [expr {$die_width * $die_height}] \
  [expr {0.46 * $core_width * $core_height - $macro_area}]]

# The stock floorplan step reads the outline from these.
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
