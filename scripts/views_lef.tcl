read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]

# ABSTRACT
# Every layer that holds a shape of the block is obstructed. The power grid
# reaches M9, so no top-level signal crosses the block.
set lef $::env(VIEWS_DIR)/rmac.lef
write_abstract_lef -bloat_occupied_layers $lef
set channel [open $lef]
set text [read $channel]
close $channel

# PIN ACCESS
# The layer obstruction also covers the pins on that layer, which can leave a
# pin without an access point in the top's detailed routing (DRT-0073). Each
# signal pin is cut out of it with one routing pitch of clearance.
set dbu [$block getDbUnitsPerMicron]
set cuts {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ne "SIGNAL"} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set pitch [$layer getPitch]
      set cut [odb::newSetFromRect [expr {[$box xMin] - $pitch}] [expr {[$box yMin] - $pitch}] \
        [expr {[$box xMax] + $pitch}] [expr {[$box yMax] + $pitch}]]
      if {[dict exists $cuts [$layer getName]]} {
        set cut [odb::orSet [dict get $cuts [$layer getName]] $cut]
      }
      dict set cuts [$layer getName] $cut
    }
  }
}

# OUTLINE
# The writer obstructs the extent of the block's shapes, which ends at the
# last power stripe, 1.5 um short of the die's east edge. Each obstruction is
# widened to the die area, so the top sees no free channel inside the block.
set die [$block getDieArea]
set outline [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set obs_start [string first "\n  OBS\n" $text]
if {$obs_start < 0} {
  puts "ERROR views: $lef has no obstructions"
  exit 1
}
set obs [string range $text $obs_start end]
set obstructed {}
foreach {line layer} [regexp -all -inline {\n    LAYER (\S+) ;\n} $obs] {
  lappend obstructed $layer
}
foreach layer $obstructed {
  set pattern "\n    LAYER $layer ;\n     RECT  (\\S+) (\\S+) (\\S+) (\\S+) ;\n"
  if {![regexp $pattern $obs match]} {
    puts "ERROR views: no single obstruction on $layer in $lef"
    exit 1
  }
  set cover $outline
  if {[dict exists $cuts $layer]} {
    set cover [odb::subtractSet $cover [dict get $cuts $layer]]
  }
  set rects "\n    LAYER $layer ;\n"
  foreach rect [odb::getRectangles $cover] {
    append rects "     RECT  [expr {[$rect xMin] / double($dbu)}] [expr {[$rect yMin] / double($dbu)}]\
      [expr {[$rect xMax] / double($dbu)}] [expr {[$rect yMax] / double($dbu)}] ;\n"
  }
  set obs [string map [list $match $rects] $obs]
}
dict for {layer cut} $cuts {
  if {$layer ni $obstructed} {
    puts "ERROR views: pins on $layer, which $lef does not obstruct"
    exit 1
  }
}
set text "[string range $text 0 [expr {$obs_start - 1}]]$obs"
set channel [open $lef w]
puts -nonewline $channel $text
close $channel

# CHECK
set pins [regexp -all {\n\s*PIN\s} $text]
set ports [llength [$block getBTerms]]
if {$pins != $ports || ![regexp {\n\s*OBS\s} $text] || ![regexp {\nEND rmac\s} $text]} {
  puts "ERROR views: $lef has $pins of $ports pins or lacks the obstructions"
  exit 1
}
puts "views: $lef with $pins pins"
