# The mode comes from SIGNOFF_MODE (func or shift). Without it, as in the
# implementation flow, the clocks are those of func and scan_en is left free,
# so that shift paths are repaired for hold as well.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {flow func shift}} {
  error "rmac.sdc: unknown mode $mode"
}

# CLOCKS

set core_period 1110
set reg_period 10000
if {$mode eq "shift"} {
  set core_period 10000
}

create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name reg_clk -period $reg_period [get_ports reg_clk]

set_clock_uncertainty -setup 33 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# MODE

# Functional mode holds every scan flop and clock gate in its functional state.
if {$mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
}

# Shift mode opens every clock gate and selects the scan input of every flop.
if {$mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# DERATES

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The kit has only a typical view of the SRAM macros, so they take 10% each way.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram_256x64}]

# PORT BUDGETS

source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival core_clk]
set reg_edge [at_mean_arrival reg_clk]

set engine_in 390
set host_in 450
set core_out 500
set reg_in [expr {0.4 * $reg_period}]
set reg_out [expr {0.4 * $reg_period}]
set scan_core [expr {0.4 * $core_period}]
set scan_reg [expr {0.4 * $reg_period}]

# Scan shift times every port at 40% of the shift period.
if {$mode eq "shift"} {
  set engine_in [expr {0.4 * $core_period}]
  set host_in [expr {0.4 * $core_period}]
  set core_out [expr {0.4 * $core_period}]
}

# Lookup, write-through and response (south)
set engine_inputs [get_ports {lk_valid lk_addr[*] lk_ctx[*] lk_tc[*] lk_id[*] wt_valid wt_addr[*] wt_ctx[*] wt_data[*] wt_be[*] rsp_ready}]
set engine_outputs [get_ports {lk_ready wt_ready rsp_valid rsp_id[*] rsp_err rsp_data[*]}]
set_input_delay {*}$core_edge -max $engine_in $engine_inputs
set_input_delay {*}$core_edge -min 0 $engine_inputs
set_output_delay {*}$core_edge -max $core_out $engine_outputs
set_output_delay {*}$core_edge -min 0 $engine_outputs

# Fill request, fill data, flush and host write (north)
set host_inputs [get_ports {fr_ready fd_valid fd_tag[*] fd_err fd_data[*] fl_valid fl_op fl_ctx[*] fl_base[*] fl_limit[*] hw_ready}]
set host_outputs [get_ports {fr_valid fr_addr[*] fr_ctx[*] fr_tc[*] fr_tag[*] fd_ready fl_ready hw_valid hw_addr[*] hw_ctx[*] hw_data[*] hw_be[*]}]
set_input_delay {*}$core_edge -max $host_in $host_inputs
set_input_delay {*}$core_edge -min 0 $host_inputs
set_output_delay {*}$core_edge -max $core_out $host_outputs
set_output_delay {*}$core_edge -min 0 $host_outputs

# Register port
set reg_inputs [get_ports {reg_req reg_we reg_addr[*] reg_wdata[*]}]
set reg_outputs [get_ports {reg_ack reg_rdata[*]}]
set_input_delay {*}$reg_edge -max $reg_in $reg_inputs
set_input_delay {*}$reg_edge -min 0 $reg_inputs
set_output_delay {*}$reg_edge -max $reg_out $reg_outputs
set_output_delay {*}$reg_edge -min 0 $reg_outputs

# Scan chains 0 to 14 (core_clk) and 15 (reg_clk)
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core_edge -max $scan_core $scan_core_inputs
set_input_delay {*}$core_edge -min 0 $scan_core_inputs
set_output_delay {*}$core_edge -max $scan_core $scan_core_outputs
set_output_delay {*}$core_edge -min 0 $scan_core_outputs
set_input_delay {*}$reg_edge -max $scan_reg [get_ports {scan_in[15]}]
set_input_delay {*}$reg_edge -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$reg_edge -max $scan_reg [get_ports {scan_out[15]}]
set_output_delay {*}$reg_edge -min 0 [get_ports {scan_out[15]}]

# Scan enable, timed only where no case analysis holds it
if {$mode eq "flow"} {
  set_input_delay {*}$core_edge -max $scan_core [get_ports scan_en]
  set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
}

# Resets
set_input_delay {*}$core_edge 0 [get_ports core_rst_n]
set_input_delay {*}$reg_edge 0 [get_ports reg_rst_n]

# CROSSINGS AND ASYNCHRONOUS INPUTS

set max_crossing 1111

# The reset inputs are asynchronous and enter only their domain's reset
# synchronizer, so they are bounded to one core_clk period and have no hold check.
set_max_delay $max_crossing -ignore_clock_latency -from [get_ports {core_rst_n reg_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n reg_rst_n}]

# The register request and the core acknowledge cross through two-flop
# synchronizers, and the held address, write data and read data are stable
# while the handshake that qualifies them is in flight, so every path between
# the two clocks is bounded to one core_clk period and has no hold check.
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks core_clk]
set_max_delay $max_crossing -ignore_clock_latency -from [get_clocks core_clk] -to [get_clocks reg_clk]
set_false_path -hold -from [get_clocks core_clk] -to [get_clocks reg_clk]

# Scan enable in the flow
# scan_en is constant in func mode and switches only at the 10 ns shift
# period, so in the flow its paths get the shift mode's 6 ns instead of a
# core_clk cycle, which would buffer its 12,000 loads for no gain. Hold
# stays checked.
if {$mode eq "flow"} {
  set_max_delay [expr {0.6 * $reg_period}] -from [get_ports scan_en]
}
