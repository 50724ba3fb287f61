# SETUP REPAIR
# The stock placement step repairs only slew, capacitance and fanout, so setup
# is repaired here at both corners, with ideal clocks, and legalized again.
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
optimize_mirroring
check_placement -verbose

# SUPPLY PINS
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
estimate_parasitics -placement
