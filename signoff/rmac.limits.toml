# Heaven-RMAC limits, from the specification
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the 50,000-cell estimate

[limits]
ir_drop_pct = 3                # static drop per rail

[routing]
top_layer = "M7"               # signals on M1 to M7

[timing]
max_delay_ns = 1.111           # crossings and asynchronous inputs, one core_clk period

# CLOCKS
[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.111              # 900 MHz at SS, 0.63 V, 100 C
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "reg_clk"
modes = ["func"]
period_ns = 10.0               # 100 MHz, asynchronous to core_clk
uncertainty_ns = [0.008, 0.033]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0               # scan shift at 100 MHz
uncertainty_ns = [0.008, 0.033]

# FUNCTIONAL PORTS
[[timing.port]]
name = "fd_*"                  # fill data in, fd_ready out
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fr_*"                  # fill request out, fr_ready in
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "fl_*"                  # flush commands in, fl_ready out
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "hw_*"                  # host write out, hw_ready in
modes = ["func"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "lk_*"                  # lookup request in, lk_ready out
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "wt_*"                  # write-through in, wt_ready out
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "rsp_*"                 # response out, rsp_ready in
modes = ["func"]
input_ns = [0.0, 0.39]
output_ns = [0.0, 0.5]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "reg_*"                 # register port, 40% of the reg_clk period
modes = ["func"]
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"                     # scan ports in func, every port in shift
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

# POWER
[power]
macro_mw = { fakeram_256x128 = 4.0, fakeram_256x64 = 2.0 }

# GOALS
[[goal]]
figure = "bench_hit_gbps"      # a hit returns a line per cycle, 64 B at 900 MHz
min = 57.6

[[goal]]
figure = "bench_hit_latency_cycles"
max = 6                        # port to port, as the RMA engine's pipeline expects

[[goal]]
figure = "die_area_um2"
max = 85700                    # the 4:1 outline at 46% utilization, 578.88 x 147.96 um
