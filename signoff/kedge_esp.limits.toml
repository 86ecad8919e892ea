# Kedge-ESP top level, from the partition hand-off sheet
kind = "block"
kit = "asap7"

# planned 16,000 cells of the top's own logic (hand-off sheet, size estimates)
cells = 16000

[timing]
max_delay_ns = 1.25

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 1.25
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ref_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "core_clk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

[[timing.clock]]
name = "ref_clk"
modes = ["scan"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.035]

# ingress row ports
[[timing.port]]
name = "row*"
modes = ["func"]
input_ns = [0.0, 0.560]
output_ns = [0.0, 0.560]

# credit return
[[timing.port]]
name = "cr_*"
modes = ["func"]
input_ns = [0.0, 0.625]
output_ns = [0.0, 0.625]

# transport
[[timing.port]]
name = "tx*"
modes = ["func"]
input_ns = [0.0, 0.500]
output_ns = [0.0, 0.500]

# scan shift at 100 MHz: half the shift period outside the block
[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# boundary cells for every port in every mode
[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

# 3% static drop per rail is shared: 2.5% at the top, 0.5% inside each partition
[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[[goal]]
figure = "bench_ingress_beats_per_cycle"
min = 1.8

# outline at RTL freeze: eight partitions of 140 x 144.3 um at 53% starting
# utilization, channels of 12 um at most and a 48 um spine
[[goal]]
figure = "die_area_um2"
max = 202000

# recorded against the hand-off sheet's rectangle of about 2:1
[[goal]]
figure = "die_aspect"
value = "die_width_um / die_height_um"
