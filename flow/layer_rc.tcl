source $::env(PLATFORM_DIR)/setRC.tcl

# TOP MESH
# The platform leaves M8 and M9 without resistance, which stops the power
# grid analysis, so they take the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# CLOCK WIRES
# Clock nets are routed on M4 and above, so they are estimated at M5's
# resistance rather than the platform's clock average.
set_wire_rc -clock -layer M5
