# SRAM CLOCK PINS
# The tree builder would give the macros a tree of their own, clocked well
# ahead of the registers, so their clock pins leave the clock net here and
# join the register tree once it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  if {$pin eq "NULL" || [$pin getNet] eq "NULL"} {
    utl::error FLW 910 "Macro [$inst getName] has no clock net."
  }
  lappend ::sram_clock_pins [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 911 "Took [llength $::sram_clock_pins] macro clock pins off the clock tree."
