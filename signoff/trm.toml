# Sign-off configuration of the Rhodonite-TRM top level (rhodonite_trm)
include = "signoff/trm.limits.toml"
design = "designs/trm.json"

[vars]
bank_views = "build/bank/abstract"
bank_gds = "build/bank/final.gds"
top_build = "build/top"

[files]
synth = "$top_build/synth/rhodonite_trm.v"
def = "$top_build/final/rhodonite_trm.def"
gds = "$top_build/final/rhodonite_trm.gds"

[[mode]]
name = "func"
sdc = ["constraints/trm_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/trm_shift.sdc"]

# Hardened partition, placed eight times
# Port budgets beyond the specification's cluster and front-end ones: every port in shift
# The scan ports carry no data in func, where the constraints cut them, so they have a budget in shift alone.
[[timing.port]]
name = "scan_*"
modes = ["func"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "cluster*"
modes = ["shift"]
input_ns = [0.0, 0.4]
output_ns = [0.0, 0.4]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "frontend_*"
modes = ["shift"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"

[[timing.port]]
name = "rst_n"
driver = "BUFx4_ASAP7_75t_R"

[[macro]]
name = "trm_bank"
lef = "$bank_views/trm_bank.lef"
gds = "$bank_gds"
lib = { slow = "$bank_views/trm_bank_ss.lib", typical = "$bank_views/trm_bank_tt.lib", fast = "$bank_views/trm_bank_ff.lib" }

# Record-table SRAMs at the top, and the partition's data SRAMs, with the project's overwriting models
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after placement, and scan_out is tied low in the RTL"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts asynchronously and is released through the two-stage synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "scan_mode bypasses the synchronizer, and rst_n is held low whenever scan_mode changes"
