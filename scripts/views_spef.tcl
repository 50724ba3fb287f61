read_db $::env(VIEWS_DATABASE)
set block [ord::get_db_block]

# ROUTED WIRES
# Extraction sees only detailed wires and would write a SPEF of pin
# capacitances alone from a database that has none.
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed == 0} {
  puts "ERROR views: $::env(VIEWS_DATABASE) has no routed signal nets"
  exit 1
}

# EXTRACTION
# The extractor can leave a capacitance table (rmac.totCap) in the working
# folder, so it runs in the views folder and the table is removed.
set spef [file normalize $::env(VIEWS_DIR)/rmac.spef]
cd $::env(VIEWS_DIR)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $spef
file delete -force rmac.totCap

if {![file exists $spef] || [file size $spef] == 0} {
  puts "ERROR views: $spef was not written"
  exit 1
}
puts "views: $spef from $routed routed nets"
