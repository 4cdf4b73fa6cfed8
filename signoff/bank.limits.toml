# Limits of the bank partition (trm_bank), from the Rhodonite-TRM specification.
# Port budgets of the partition follow the top floorplan and stand in the project's own configuration.
kind = "block"
kit = "asap7"
cells = 38000                  # twice the planned 19,000 cells of one partition

[limits]
ir_drop_pct = 1.0              # the partition's share of the 3% static drop; the top holds 1.9%

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[power]
macro_mw.fakeram_256x128 = 2.5

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 1.0
uncertainty_ns = [0.008, 0.030]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.030]

# Outline at RTL freeze: 89.316 x 181.44 um, sized for the 52% starting utilization
[[goal]]
figure = "die_area_um2"
max = 16206
