# OUTLINE
# Standard cells after scan, clock tree, repair, taps, spares and macro hold
# buffers.
set cell_area 12800.0
set utilization 0.46
set aspect 4.0
# Die to core margin, a whole number of rows and of M4 tracks.
set margin 2.16
set row_height 0.27
set site_width 0.054

set macro_area 0.0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  }
}

set core_area [expr {($macro_area + $cell_area) / $utilization}]
set core_height [expr {2 * $row_height * round(sqrt($core_area / $aspect) / (2 * $row_height))}]
set core_width [expr {$site_width * round($aspect * $core_height / $site_width)}]
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
utl::info FLW 901 [format "Macro area %.0f um2, core %.3f x %.3f um" $macro_area $core_width $core_height]

# The stock floorplan step reads the outline from these.
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
