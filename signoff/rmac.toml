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
