export DESIGN_NAME = rmac
export PLATFORM = asap7

FLOW_DIR := $(abspath $(dir $(DESIGN_CONFIG)))
PROJECT_DIR := $(abspath $(FLOW_DIR)/..)

# DESIGN FILES
export VERILOG_FILES = $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SDC_FILE = $(PROJECT_DIR)/constraints/rmac.sdc
# ORFS unsets SDC_FILE after synthesis, so the clock-tree hook finds the SDC here.
export RMAC_SDC = $(SDC_FILE)

# LIBRARIES AND CORNERS
export ASAP7_USE_VT = RVT LVT SLVT
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# The platform assigns DONT_USE_CELLS after this file is read, so override it.
# DFFHQx4 has no scan twin.
override DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7_75t_*
export DONT_USE_CELLS

export NUM_CORES = 8

# SYNTHESIS
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_CLOCK_PERIOD_IN_PS = 1110

# FLOORPLAN
# The outline is derived from the netlist's macro area in the floorplan hook.
export PRE_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/pins.tcl
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(FLOW_DIR)/pdn.tcl
# Flops become scan flops before the power grid, whose global connection then
# supplies them too.
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/scan_swap.tcl
export LAYER_PARASITICS_FILE = $(FLOW_DIR)/layer_rc.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Spares and chain stitching follow global placement, and setup repair
# follows detailed placement.
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/global_place.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/detail_place.tcl

# REPAIR AND CLOCK TREE
export HOLD_SLACK_MARGIN = 15
export SKIP_CTS_REPAIR_TIMING = 1
# SLVT BUFx12 leaves and a BUFx24 root, sinks clustered by 20 within 50 um,
# clock gates by 4 within 50 um, a buffer every 100 um: measured on the
# placed database, the tightest register arrivals of the settings tried.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets \
	-buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx24_ASAP7_75t_SL \
	-sink_clustering_size 20 -sink_clustering_max_diameter 50 \
	-distance_between_buffers 100 \
	-macro_clustering_size 4 -macro_clustering_max_diameter 50
export PRE_CTS_TCL = $(FLOW_DIR)/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl

# ROUTING
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/grt.tcl
# The first routed pass was down to 2 markers within 8 iterations and spent
# the rest of its 64 on them, so the router stops after 24.
export DETAILED_ROUTE_END_ITERATION = 24

# REPORTS
# scan_en is free in the flow and gates clocks, which stalls the stock
# report_checks -from, so the stock metrics are skipped.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(FLOW_DIR)/layer_rc.tcl
