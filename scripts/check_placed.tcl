source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set database $::env(CHECK_DATABASE)
if {![file exists $database]} {
  puts "FAIL $database not found"
  exit 1
}
read_db $database
source $::env(LAYER_PARASITICS_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc report {passed text} {
  global failures
  if {!$passed} {
    incr failures
  }
  puts "[expr {$passed ? "PASS" : "FAIL"}] $text"
}

# CONSTRAINTS
# The SDC is read afresh in the mode given by SIGNOFF_MODE. The timer only
# warns about a name that matches nothing, so any warning while it is read
# fails the check.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
utl::redirectStringBegin
set read_error [catch {read_sdc $::env(CHECK_SDC)} message]
set sdc_log [utl::redirectStringEnd]
set warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $sdc_log]
if {$read_error} {
  lappend warnings $message
}
report [expr {[llength $warnings] == 0}] "sdc ($mode): [llength $warnings] warnings [lrange $warnings 0 3]"

# UNCONSTRAINED ENDPOINTS
utl::redirectStringBegin
set clean [check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops]
set setup_log [string trim [utl::redirectStringEnd]]
report $clean "check_setup ($mode): [expr {$clean ? "clean" : [lrange [split $setup_log \n] 0 5]}]"

# MACROS
# Placed and fixed, inside the core, apart from each other, on the
# manufacturing grid, and with every signal pin on an M4 track.
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set m4 [[ord::get_db_tech] findLayer M4]
lassign [[$block findTrackGrid $m4] getGridPatternY 0] track_origin track_count track_step
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
set faults {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getLocation] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED FIXED COVER}} {
    lappend faults "$name [$inst getPlacementStatus]"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend faults "$name outside the core"
  }
  if {$x % $grid || $y % $grid} {
    lappend faults "$name off the manufacturing grid at ([expr {double($x) / $dbu}], [expr {double($y) / $dbu}])"
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ne "SIGNAL"} {
      continue
    }
    set pin [$iterm getBBox]
    set centre [expr {([$pin yMin] + [$pin yMax]) / 2}]
    if {($centre - $track_origin) % $track_step} {
      lappend faults "$name/[[$iterm getMTerm] getName] off the M4 tracks"
      break
    }
  }
}
foreach first $macros {
  set a [$first getBBox]
  foreach second $macros {
    set b [$second getBBox]
    if {[$first getName] < [$second getName] && [$a xMin] < [$b xMax] && [$b xMin] < [$a xMax]
        && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
      lappend faults "[$first getName] overlaps [$second getName]"
    }
  }
}
report [expr {[llength $macros] > 0 && [llength $faults] == 0}] \
  "macros: [llength $macros] placed, [llength $faults] faults [lrange $faults 0 3]"

# SUPPLIES
# Cells are not yet on the rails after global placement, so the grid is
# checked with the fixed instances alone (macros, taps and spares), and every
# cell's supply pins must sit on a supply net of their own kind.
foreach net {VDD VSS} {
  utl::redirectStringBegin
  set grid_error [catch {check_power_grid -floorplanning -net $net} message]
  set grid_log [string trim [utl::redirectStringEnd]]
  set grid_warnings [regexp -all -inline -line {^.*(?:WARNING|ERROR).*$} $grid_log]
  if {$grid_error} {
    lappend grid_warnings $message
  }
  report [expr {[llength $grid_warnings] == 0}] "power grid $net: [lrange $grid_warnings 0 3]"
}

set loose {}
set loose_count 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $kind} {
      incr loose_count
      if {[llength $loose] < 4} {
        lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
}
report [expr {$loose_count == 0}] "supply pins: $loose_count unconnected $loose"

exit [expr {$failures ? 1 : 0}]
