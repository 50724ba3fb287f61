set flow_dir [file dirname [file normalize [info script]]]

# SPARE CELLS
# The power grid's connection rules live only in its own session, so they are
# given again for the buffers of timing-driven placement.
source $flow_dir/spares.tcl
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

# SCAN CHAINS
# Stitching follows the spares directly, at the same point of the flow as the
# resize step's start, so that the globally placed database already holds the
# chains that CI checks.
source $flow_dir/scan_stitch.tcl
estimate_parasitics -placement
