include = ["signoff/rmac.limits.toml", "signoff/rmac_bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rmac/results/asap7/rmac/base/1_2_yosys.v"
odb = "build/rmac/results/asap7/rmac/base/6_final.odb"
gds = "build/rmac/results/asap7/rmac/base/6_final.gds"

# MACROS
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

# MODES
[[mode]]
name = "func"
sdc = ["constraints/rmac.sdc"]
vars = { SIGNOFF_MODE = "func" }

[[mode]]
name = "shift"
sdc = ["constraints/rmac.sdc"]
vars = { SIGNOFF_MODE = "shift" }

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched into 16 chains after synthesis"

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "reg_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronized into its own domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.request"]
to = ["u_regs.u_request_sync.stage1"]
reason = "register request level, held high until the acknowledge is seen, enters a two-flop synchronizer on core_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_ack"]
to = ["u_regs.u_ack_sync.stage1"]
reason = "core acknowledge level enters a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_armed"]
to = ["u_regs.u_armed_sync.stage1"]
reason = "core readiness level, low from a core reset until the core has seen the request low, enters a two-flop synchronizer on reg_clk"

[[crossing]]
scheme = "qualified"
from = ["u_regs.write_held", "u_regs.word_held", "u_regs.write_data_held"]
to = ["u_regs.count_enable", "u_regs.counter[*].count", "u_regs.counter[*].u_gate.u_icg.ENA", "u_regs.read_hold"]
reason = "held from acceptance until the acknowledge has dropped, and used on core_clk only in the first cycle of the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.read_hold"]
to = ["u_regs.reg_rdata"]
reason = "loaded in the first cycle of the synchronized request and sampled on reg_clk only once the synchronized acknowledge is high"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["lk_addr[0]", "lk_addr[1]", "lk_addr[2]", "lk_addr[3]", "lk_addr[4]", "lk_addr[5]"]
reason = "byte offset within the line, unused because a response carries the whole line"

[[allow]]
what = "unread_input"
names = ["reg_addr[0]", "reg_addr[1]"]
reason = "byte offset within a word, unused because every register is a whole word"

[[allow]]
what = "unread_input"
names = [
  "reg_wdata[2*]", "reg_wdata[3*]", "reg_wdata[4]", "reg_wdata[5]", "reg_wdata[6]", "reg_wdata[7]",
  "reg_wdata[8]", "reg_wdata[9]", "reg_wdata[10]", "reg_wdata[11]", "reg_wdata[12]", "reg_wdata[13]",
  "reg_wdata[14]", "reg_wdata[15]", "reg_wdata[16]", "reg_wdata[17]", "reg_wdata[18]", "reg_wdata[19]",
]
reason = "CONTROL is the only writable register and takes bits 1 and 0"
