# Kedge-ESP partition, from the partition hand-off sheet
kind = "block"
kit = "asap7"

# planned 24,000 cells per partition (hand-off sheet, size estimates)
cells = 24000

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# 3% static drop per rail is shared: 0.5% inside the partition, 2.5% at the top
[limits]
ir_drop_pct = 0.5

[power]
macro_mw.fakeram_256x128 = 4.0

[routing]
top_layer = "M6"
top_supply_layer = "M6"

# four 256x128 single-port banks
[[goal]]
figure = "macro_area_um2"
min = 5500

# outline at RTL freeze: 140 x 144.3 um at 53% starting utilization
[[goal]]
figure = "die_area_um2"
max = 20250
