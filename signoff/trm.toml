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
# The scan ports carry no data in func. There scan_out is cut, and scan_in has a delay that anchors the hold
# check of the first flop of each chain, with ten periods for setup.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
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

# Inputs that the interface specification ignores
[[allow]]
what = "unread_input"
names = [
    "cluster0_req_operand[13]", "cluster0_req_operand[14]", "cluster0_req_operand[15]",
    "cluster1_req_operand[13]", "cluster1_req_operand[14]", "cluster1_req_operand[15]",
    "cluster2_req_operand[13]", "cluster2_req_operand[14]", "cluster2_req_operand[15]",
    "cluster3_req_operand[13]", "cluster3_req_operand[14]", "cluster3_req_operand[15]",
    "frontend_in_data[10]", "frontend_in_data[11]", "frontend_in_data[12]", "frontend_in_data[13]",
    "frontend_in_data[14]", "frontend_in_data[15]", "frontend_in_data[16]", "frontend_in_data[17]",
    "frontend_in_data[18]", "frontend_in_data[19]", "frontend_in_data[20]", "frontend_in_data[21]",
    "frontend_in_data[22]", "frontend_in_data[23]", "frontend_in_data[24]", "frontend_in_data[25]",
    "frontend_in_data[26]", "frontend_in_data[27]", "frontend_in_data[28]", "frontend_in_data[29]",
    "frontend_in_data[30]", "frontend_in_data[31]", "frontend_in_data[32]", "frontend_in_data[33]",
    "frontend_in_data[34]", "frontend_in_data[35]", "frontend_in_data[36]", "frontend_in_data[37]",
    "frontend_in_data[38]", "frontend_in_data[39]", "frontend_in_data[40]", "frontend_in_data[41]",
    "frontend_in_data[42]", "frontend_in_data[43]", "frontend_in_data[44]", "frontend_in_data[45]",
    "frontend_in_data[46]", "frontend_in_data[47]", "frontend_in_data[56]", "frontend_in_data[57]",
    "frontend_in_data[58]", "frontend_in_data[59]", "frontend_in_data[60]", "frontend_in_data[61]"
]
reason = "the interface specification ignores operand bits 15 to 13 of every request, and front-end word bits 61 to 56 and 47 to 32 and write-value bits outside the register fields, which leave bits 31 to 10 unused; the logic reads none of them"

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
