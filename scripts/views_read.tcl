set views $::env(VIEWS_DIR)
set corners $::env(VIEWS_CORNERS)

# EMPTY DESIGN
# One instance of the block's abstract, linked with every corner's model.
read_lef $::env(TECH_LEF)
read_lef $views/rmac.lef
define_corners {*}$corners
foreach corner $corners {
  read_liberty -corner $corner $views/rmac_$corner.lib
}
set top $views/read/views_top.v
set channel [open $top w]
puts $channel "module views_top;\n  rmac u_block ();\nendmodule"
close $channel
read_verilog $top
link_design views_top

# PINS
# Every signal pin of the abstract is a port of each corner's model.
set master [[ord::get_db] findMaster rmac]
if {$master eq "NULL"} {
  puts "ERROR views: no rmac macro in $views/rmac.lef"
  exit 1
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    dict set lef_pins [$mterm getName] [string tolower [$mterm getIoType]]
  }
}
set failures 0
foreach corner $corners {
  set missing {}
  set turned {}
  dict for {pin direction} $lef_pins {
    set lib_pin [get_lib_pins -quiet "rmac_$corner/rmac/$pin"]
    if {[llength $lib_pin] == 0} {
      lappend missing $pin
    } elseif {[get_property $lib_pin direction] ne $direction} {
      lappend turned $pin
    }
  }
  if {[llength $missing] > 0 || [llength $turned] > 0} {
    puts "ERROR views: rmac_$corner.lib lacks [llength $missing] of [dict size $lef_pins] pins of the LEF\
      and gives [llength $turned] another direction, [lrange [concat $missing $turned] 0 3]"
    incr failures
  } else {
    puts "views: rmac_$corner.lib has every one of the [dict size $lef_pins] signal pins of rmac.lef, in its direction"
  }
}
if {$failures > 0} {
  exit 1
}
