set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "FAIL vt: no database (openroad -exit -db DATABASE scripts/check_vt.tcl)"
  exit 1
}

# CELLS BY VT
# Taps, fill and decaps carry no logic and stay out of the count.
set counts [dict create RVT 0 LVT 0 SLVT 0 other 0]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $master_name]} {
    continue
  }
  switch -regexp -- $master_name {
    {_ASAP7_75t_R$} { dict incr counts RVT }
    {_ASAP7_75t_L$} { dict incr counts LVT }
    {_ASAP7_75t_SL$} { dict incr counts SLVT }
    default { dict incr counts other }
  }
}

# SLVT SHARE
set total [tcl::mathop::+ {*}[dict values $counts]]
set share [expr {$total ? 100.0 * [dict get $counts SLVT] / $total : 0.0}]
set line [format "vt: RVT %d, LVT %d, SLVT %d, other %d, SLVT %.1f%% of %d cells (35%% allowed)" \
  [dict get $counts RVT] [dict get $counts LVT] [dict get $counts SLVT] [dict get $counts other] $share $total]
if {$total == 0 || $share > 35.0} {
  puts "FAIL $line"
  exit 1
}
puts "PASS $line"
