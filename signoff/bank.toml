# Sign-off configuration of the bank partition (trm_bank)
include = "signoff/bank.limits.toml"
design = "designs/bank.json"

[files]
synth = "build/bank/synth.v"
def = "build/bank/final.def"
gds = "build/bank/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/bank.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/bank.sdc"]

# Spine budgets, from the top's spine budget (partition floorplan, port
# budgets): 710 ps from a request station to an input pin, 650 ps from an
# output pin through the return station's sort, each with 16 ps of OCV on
# the station's unshared clock path. The bank number is a strap
# tied at the top, so it has no outside delay and its own entry.
[[timing.port]]
name = "rst"
input_ns = [0.02, 0.71]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "read*"
input_ns = [0.02, 0.71]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "write*"
input_ns = [0.02, 0.71]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "inc_*"
input_ns = [0.02, 0.71]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "ret_*"
input_ns = [0.02, 0.71]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "retire_*"
input_ns = [0.02, 0.71]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "done_*"
input_ns = [0.02, 0.71]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "scan_*"
input_ns = [0.02, 0.71]
output_ns = [0.0, 0.65]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "bank_id*"
input_ns = [0.0, 0.01]
output_ns = [0.0, 0.0]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "clk"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 5

# Data SRAMs, with the project's overwriting model. The kit has one typical
# view and no layout of them, so every corner reads that view (derated in
# the SDC) and the GDS holds an empty cell.
[[macro]]
name = "fakeram_256x128"
lef = "$FLOW_HOME/platforms/asap7/lef/fakeram_256x128.lef"
lib = { slow = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", typical = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib", fast = "$FLOW_HOME/platforms/asap7/lib/NLDM/fakeram_256x128.lib" }
model = ["tb/models/fakeram_256x128.v"]

# Record-table SRAMs of the top, which the top's testbench instantiates
# around the partition
[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the flops are swapped for scan flops after the floorplan and the chains are stitched after the first placement, and scan_out is tied low in the RTL"

[[crossing]]
scheme = "static"
from = ["bank_id"]
reason = "bank number, tied to a constant at the top"
