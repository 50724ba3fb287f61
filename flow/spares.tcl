set ::spare_block [ord::get_db_block]
set db [ord::get_db]
set ::spare_dbu [$::spare_block getDbUnitsPerMicron]

# CORE, ROWS AND MACROS
set core [$::spare_block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $::spare_dbu}]
set core_y0 [expr {double([$core yMin]) / $::spare_dbu}]
set core_x1 [expr {double([$core xMax]) / $::spare_dbu}]
set core_y1 [expr {double([$core yMax]) / $::spare_dbu}]

set first_row [lindex [$::spare_block getRows] 0]
set ::spare_row_height [expr {double([[$first_row getSite] getHeight]) / $::spare_dbu}]
set ::spare_site_width [expr {double([[$first_row getSite] getWidth]) / $::spare_dbu}]
set ::spare_core_y0 $core_y0
set ::spare_rows [dict create]
foreach row [$::spare_block getRows] {
  set box [$row getBBox]
  set y [expr {double([$box yMin]) / $::spare_dbu}]
  set index [expr {int(round(($y - $core_y0) / $::spare_row_height))}]
  dict lappend ::spare_rows $index [list \
    [expr {double([$box xMin]) / $::spare_dbu}] [expr {double([$box xMax]) / $::spare_dbu}] $y [$row getOrient]]
}

set macros {}
foreach inst [$::spare_block getInsts] {
  if {[string match fakeram* [[$inst getMaster] getName]]} {
    lappend macros $inst
  }
}
if {[llength $macros] == 0} {
  error "spares: no fakeram macros found"
}

# CELL MIX
# The kit has no two-input mux, so AO22 with the cluster's inverter on the select serves
# as one. Each cluster is two rows tall and about 2 um wide.
set flavor ASAP7_75t_R
set ::spare_rows_of_cells [list \
  [list [list flop SDFHx1_$flavor] [list tie TIELOx1_$flavor] [list inv INVx1_$flavor] [list nand2 NAND2x1_$flavor]] \
  [list [list buf BUFx2_$flavor] [list nor2 NOR2x1_$flavor] [list aoi22 AOI22x1_$flavor] [list mux AO22x1_$flavor]]]
set ::spare_cluster_area 0.0
set ::spare_cluster_width 0.0
foreach row_cells $::spare_rows_of_cells {
  set width 0.0
  foreach cell $row_cells {
    lassign $cell role master_name
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "spares: master $master_name not found"
    }
    dict set ::spare_masters $master_name $master
    set width [expr {$width + double([$master getWidth]) / $::spare_dbu}]
    # The tie cell is the tie-off, not a spare, so it is left out of the spare area.
    if {$role ne "tie"} {
      set ::spare_cluster_area [expr {$::spare_cluster_area + double([$master getWidth]) * [$master getHeight] / $::spare_dbu / $::spare_dbu}]
    }
  }
  set ::spare_cluster_width [expr {max($::spare_cluster_width, $width)}]
}

set ::spare_clock [[$::spare_block findBTerm core_clk] getNet]
set ::spare_scan_enable [[$::spare_block findBTerm scan_en] getNet]
if {$::spare_clock eq "NULL" || $::spare_scan_enable eq "NULL"} {
  error "spares: core_clk or scan_en has no net"
}
set ::spare_power [$::spare_block findNet VDD]
set ::spare_ground [$::spare_block findNet VSS]
if {$::spare_power eq "NULL" || $::spare_ground eq "NULL"} {
  error "spares: VDD or VSS is missing"
}

# Row segment of row index holding x, or the nearest one. Returns {x0 x1 y orient} or {}.
proc spare_segment {index x} {
  if {![dict exists $::spare_rows $index]} {
    return {}
  }
  set best {}
  set best_distance 1e9
  foreach segment [dict get $::spare_rows $index] {
    lassign $segment x0 x1
    set distance [expr {$x < $x0 ? $x0 - $x : ($x > $x1 ? $x - $x1 : 0.0)}]
    if {$distance < $best_distance} {
      set best $segment
      set best_distance $distance
    }
  }
  return $best
}

# Cluster whose cells start at x (right), end at x (left) or centre on x (centre). Each
# row of it moves away from x a site at a time until it clears taps and earlier spares.
# The cells are left FIRM, so legalization moves the logic around them and not the spares.
proc spare_cluster {x y direction} {
  set number [incr ::spare_count]
  set tie_net [odb::dbNet_create $::spare_block spare_${number}_tie_low]
  set index [expr {int(floor(($y - $::spare_core_y0) / $::spare_row_height))}]
  set site [expr {int(round($::spare_site_width * $::spare_dbu))}]
  set target [expr {int(round($x * $::spare_dbu))}]
  set centres {}
  foreach row_cells $::spare_rows_of_cells offset {0 1} {
    set row_index [expr {$index + $offset}]
    if {![dict exists $::spare_rows $row_index]} {
      set row_index [expr {$index - 1}]
    }
    lassign [spare_segment $row_index $x] x0 x1 row_y orient
    set x0 [expr {int(round($x0 * $::spare_dbu))}]
    set x1 [expr {int(round($x1 * $::spare_dbu))}]
    set width 0
    foreach cell $row_cells {
      incr width [[dict get $::spare_masters [lindex $cell 1]] getWidth]
    }
    # Narrow cells go nearest the macro edge.
    switch $direction {
      right {
        set first $target
        set row_cells [lreverse $row_cells]
        set steps {1}
      }
      left {
        set first [expr {$target - $width}]
        set steps {-1}
      }
      default {
        set first [expr {$target - $width / 2}]
        set steps {1 -1}
      }
    }
    set first [expr {$x0 + int(round(double($first - $x0) / $site)) * $site}]
    set start {}
    for {set n 0} {$n < 400 && $start eq {}} {incr n} {
      foreach step $steps {
        set candidate [expr {$first + $step * $n * $site}]
        if {$candidate >= $x0 && $candidate + $width <= $x1 && [spare_free $row_index $candidate $width]} {
          set start $candidate
          break
        }
      }
    }
    if {$start eq {}} {
      error "spares: no room for cluster $number near ($x, $y)"
    }
    dict lappend ::spare_busy $row_index [list $start [expr {$start + $width}]]
    foreach cell $row_cells {
      lassign $cell role master_name
      set master [dict get $::spare_masters $master_name]
      set inst [odb::dbInst_create $::spare_block $master spare_${number}_$role]
      $inst setOrient $orient
      $inst setLocation $start [expr {int(round($row_y * $::spare_dbu))}]
      $inst setPlacementStatus FIRM
      lappend centres [expr {($start + [$master getWidth] / 2.0) / $::spare_dbu}] \
        [expr {$row_y + $::spare_row_height / 2}]
      incr start [$master getWidth]
      foreach iterm [$inst getITerms] {
        set mterm [$iterm getMTerm]
        # dont_touch keeps global_connect off these cells, so their supply pins are joined here.
        if {[$mterm getSigType] eq "POWER"} {
          $iterm connect $::spare_power
          continue
        } elseif {[$mterm getSigType] eq "GROUND"} {
          $iterm connect $::spare_ground
          continue
        }
        set pin [$mterm getName]
        if {$role eq "tie" && $pin eq "L"} {
          $iterm connect $tie_net
        } elseif {$pin eq "CLK"} {
          $iterm connect $::spare_clock
        } elseif {$pin eq "SE"} {
          $iterm connect $::spare_scan_enable
        } elseif {[$mterm getIoType] eq "INPUT"} {
          $iterm connect $tie_net
        }
      }
      # A dont_touch flop stops the clock tree builder, so only gates and ties get it.
      if {$role ne "flop"} {
        $inst setDoNotTouch 1
      }
    }
  }
  spare_cover $centres
}

proc spare_free {row_index start width} {
  if {![dict exists $::spare_busy $row_index]} {
    return 1
  }
  foreach interval [dict get $::spare_busy $row_index] {
    lassign $interval from to
    if {$from < $start + $width && $to > $start} {
      return 0
    }
  }
  return 1
}

# Taps and anything else already fixed in the rows
set ::spare_busy [dict create]
foreach inst [$::spare_block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    continue
  }
  set box [$inst getBBox]
  set index [expr {int(round((double([$box yMin]) / $::spare_dbu - $core_y0) / $::spare_row_height))}]
  dict lappend ::spare_busy $index [list [$box xMin] [$box xMax]]
}

# ESTIMATED COVERAGE
# Distances to spare cell centres on a 2 um grid over the whole core, macros included.
set ::spare_step 2.0
set ::spare_x0 $core_x0
set ::spare_y0 $core_y0
set ::spare_nx [expr {int(($core_x1 - $core_x0) / $::spare_step) + 1}]
set ::spare_ny [expr {int(($core_y1 - $core_y0) / $::spare_step) + 1}]
set ::spare_distance [lrepeat [expr {$::spare_nx * $::spare_ny}] 1e9]
set ::spare_count 0

proc spare_cover {centres} {
  set reach_steps [expr {int(25.0 / $::spare_step) + 1}]
  foreach {cx cy} $centres {
    set ci [expr {int(($cx - $::spare_x0) / $::spare_step)}]
    set cj [expr {int(($cy - $::spare_y0) / $::spare_step)}]
    for {set i [expr {max(0, $ci - $reach_steps)}]} {$i <= min($::spare_nx - 1, $ci + $reach_steps)} {incr i} {
      set dx [expr {$::spare_x0 + $i * $::spare_step - $cx}]
      for {set j [expr {max(0, $cj - $reach_steps)}]} {$j <= min($::spare_ny - 1, $cj + $reach_steps)} {incr j} {
        set k [expr {$i * $::spare_ny + $j}]
        set distance [expr {hypot($dx, $::spare_y0 + $j * $::spare_step - $cy)}]
        if {$distance < [lindex $::spare_distance $k]} {
          lset ::spare_distance $k $distance
        }
      }
    }
  }
}

proc spare_worst {} {
  set worst 0.0
  set worst_k 0
  set k 0
  foreach distance $::spare_distance {
    if {$distance > $worst} {
      set worst $distance
      set worst_k $k
    }
    incr k
  }
  set x [expr {$::spare_x0 + ($worst_k / $::spare_ny) * $::spare_step}]
  set y [expr {$::spare_y0 + ($worst_k % $::spare_ny) * $::spare_step}]
  return [list $worst $x $y]
}

# MACRO PIN EDGES
# Clusters sit on the row ends next to each macro's pin edge at a 12 um pitch. A west
# facing edge starts at 6 um and an east facing one at 0, so the two channels that flank a
# pair of abutted backs are staggered and the point midway over the backs stays in reach.
set pitch 12.0
set channel_clusters 0
foreach macro $macros {
  set box [$macro getBBox]
  set mx0 [expr {double([$box xMin]) / $::spare_dbu}]
  set mx1 [expr {double([$box xMax]) / $::spare_dbu}]
  set my0 [expr {double([$box yMin]) / $::spare_dbu}]
  set my1 [expr {double([$box yMax]) / $::spare_dbu}]
  set pin_x 0.0
  set pins 0
  foreach iterm [$macro getITerms] {
    if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
      continue
    }
    set pin_box [$iterm getBBox]
    set pin_x [expr {$pin_x + ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $::spare_dbu}]
    incr pins
  }
  set pin_x [expr {$pin_x / $pins}]
  if {$pin_x - $mx0 < $mx1 - $pin_x} {
    set edge_x $mx0
    set direction left
    set phase 6.0
  } else {
    set edge_x $mx1
    set direction right
    set phase 0.0
  }
  for {set y [expr {$my0 + $phase}]} {$y <= $my1} {set y [expr {$y + $pitch}]} {
    set index [expr {int(floor(($y - $core_y0) / $::spare_row_height))}]
    set segment [spare_segment $index $edge_x]
    if {$segment eq {}} {
      continue
    }
    lassign $segment x0 x1
    set row_end [expr {$direction eq "left" ? $x1 : $x0}]
    if {abs($row_end - $edge_x) > 5.0} {
      continue
    }
    spare_cluster $row_end $y $direction
    incr channel_clusters
  }
}

# BANDS AND CONTROL REGION
# A 28 um grid over the core; points over a macro are left to the pin edge clusters.
set grid 28.0
set grid_clusters 0
for {set x [expr {$core_x0 + $grid / 2}]} {$x < $core_x1} {set x [expr {$x + $grid}]} {
  for {set y [expr {$core_y0 + $grid / 2}]} {$y < $core_y1} {set y [expr {$y + $grid}]} {
    set over_macro 0
    foreach macro $macros {
      set box [$macro getBBox]
      if {$x * $::spare_dbu >= [$box xMin] - 2 * $::spare_dbu && $x * $::spare_dbu <= [$box xMax] + 2 * $::spare_dbu
          && $y * $::spare_dbu >= [$box yMin] - 2 * $::spare_dbu && $y * $::spare_dbu <= [$box yMax] + 2 * $::spare_dbu} {
        set over_macro 1
        break
      }
    }
    set i [expr {int(round(($x - $core_x0) / $::spare_step))}]
    set j [expr {int(round(($y - $core_y0) / $::spare_step))}]
    if {$over_macro || [lindex $::spare_distance [expr {$i * $::spare_ny + $j}]] < 10.0} {
      continue
    }
    set index [expr {int(floor(($y - $core_y0) / $::spare_row_height))}]
    if {[spare_segment $index $x] eq {}} {
      continue
    }
    spare_cluster $x $y centre
    incr grid_clusters
  }
}

# FILL GAPS AND AREA
# Clusters go to the worst covered point (or the nearest row to it) until every point is in
# reach and the area of spare gates and flops reaches its share. The share is set above 2%
# because the tree, repair and hold buffers add 8 to 24% to the cell area after placement,
# and revision A1 must keep 2% after its ECO has taken some spares. Over a pair of
# abutted backs the best reach is about 19.1 um with 2 um row halos, so the limit keeps only
# half a micron for legalization.
set cell_area 0.0
foreach inst [$::spare_block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [string match spare_* [$inst getName]]} {
    continue
  }
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $::spare_dbu / $::spare_dbu}]
}
set spare_share 0.025
set limit 19.5
set added_clusters 0
set last_point {}
while {$added_clusters < 2000} {
  lassign [spare_worst] worst worst_x worst_y
  if {$worst > $limit && [list $worst_x $worst_y] eq $last_point} {
    puts [format "spares: no row can reach (%.1f, %.1f)" $worst_x $worst_y]
    break
  }
  set last_point [list $worst_x $worst_y]
  set spare_area [expr {$::spare_count * $::spare_cluster_area}]
  if {$worst <= $limit && $spare_area >= $spare_share * ($cell_area + $spare_area)} {
    break
  }
  set best {}
  set best_distance 1e9
  dict for {index segments} $::spare_rows {
    foreach segment $segments {
      lassign $segment x0 x1 row_y
      set x [expr {max($x0 + $::spare_cluster_width / 2, min($worst_x, $x1 - $::spare_cluster_width / 2))}]
      set distance [expr {hypot($x - $worst_x, $row_y - $worst_y)}]
      if {$distance < $best_distance && $x1 - $x0 > $::spare_cluster_width} {
        set best [list $x $row_y]
        set best_distance $distance
      }
    }
  }
  spare_cluster {*}$best centre
  incr added_clusters
}

# REPORT
lassign [spare_worst] worst worst_x worst_y
set spare_area [expr {$::spare_count * $::spare_cluster_area}]
puts [format "spares: %d clusters (%d at macro pin edges, %d on the grid, %d added), %.1f um2 each" \
  $::spare_count $channel_clusters $grid_clusters $added_clusters $::spare_cluster_area]
puts [format "spares: %.1f um2 of gates and flops, %.2f%% of %.1f um2 of cells" \
  $spare_area [expr {100.0 * $spare_area / ($cell_area + $spare_area)}] [expr {$cell_area + $spare_area}]]
puts [format "spares: worst estimated distance %.1f um at (%.1f, %.1f)" $worst $worst_x $worst_y]
