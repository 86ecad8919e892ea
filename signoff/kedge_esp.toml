include = ["signoff/kedge_esp.limits.toml", "signoff/kedge_esp.pads.toml"]
design = "designs/kedge_esp.json"

# the views of the routed partition; CI's early run takes those of the placed one
[vars]
views = "part_views_final"

# the kit SRAM of every partition bank
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "kedge_part"
lef = "build/kedge_esp/$views/kedge_part.lef"
gds = "build/kedge_part/final.gds"
report = "build/kedge_part/signoff_full/report.json"
lib = { slow = "build/kedge_esp/$views/kedge_part_SS.lib", typical = "build/kedge_esp/$views/kedge_part_TT.lib", fast = "build/kedge_esp/$views/kedge_part_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/kedge_esp.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/kedge_esp.scan.sdc"]

[files]
synth = "build/kedge_esp/synth.v"
odb = "build/kedge_esp/final.odb"
gds = "build/kedge_esp/final.gds"

[[inserted]]
stage = "layout"
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ref_in", "scan_ref_out"]
reason = "scan replacement and stitching are stages of the layout flow, after synthesis; the ref_clk chain has ports of its own"

# The chain ends keep the scan mode's budget in the functional mode too, where scan_en is held
# at 0 and their paths are false; the limits give them a budget in the scan mode only.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

# Inputs that the design reads on no path, by the interface (Kedge-ESP interface, "Rows" and
# "Credits"). Synthesis leaves them unconnected.
[[allow]]
what = "unread_input"
names = ["row0_tuser[9]", "row0_tuser[10]", "row0_tuser[11]", "row0_tuser[12]", "row0_tuser[13]", "row0_tuser[14]", "row0_tuser[15]",
         "row1_tuser[9]", "row1_tuser[10]", "row1_tuser[11]", "row1_tuser[12]", "row1_tuser[13]", "row1_tuser[14]", "row1_tuser[15]"]
reason = "tuser bits 15:9 of a row's first beat are ignored by the interface"

[[allow]]
what = "unread_input"
names = ["cr_tdata[16]", "cr_tdata[17]", "cr_tdata[18]", "cr_tdata[19]", "cr_tdata[20]", "cr_tdata[21]", "cr_tdata[22]", "cr_tdata[23]",
         "cr_tdata[24]", "cr_tdata[25]", "cr_tdata[26]", "cr_tdata[27]", "cr_tdata[28]", "cr_tdata[29]", "cr_tdata[30]", "cr_tdata[31]"]
reason = "a credit beat carries its destination in bits 7:0 and its page count in bits 15:8; the interface ignores the other bits"

# Crossings of the top (Kedge-ESP interface, "Resets" and "Ticks"). They appear in the
# functional mode; the scan mode's run found none.
[[crossing]]
scheme = "reset"
from = ["core_rst_n"]
to = ["u_reset.u_core_sync.meta", "u_reset.u_core_sync.q"]
modes = ["func"]
reason = "core_rst_n is asynchronous; it clears the two-flop synchronizer u_reset.u_core_sync at once and is released through it in the core_clk domain"

[[crossing]]
scheme = "reset"
from = ["ref_rst_n"]
to = ["u_reset.u_ref_sync.meta", "u_reset.u_ref_sync.q"]
modes = ["func"]
reason = "ref_rst_n is asynchronous; it clears the two-flop synchronizer u_reset.u_ref_sync at once and is released through it in the ref_clk domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_tick.toggle"]
modes = ["func"]
reason = "the ref_clk toggle flop changes once a ref_clk period (10 ns, eight core_clk cycles) and is taken into core_clk by the two-flop synchronizer u_tick.u_toggle_sync, whose edge detector counts the ticks"
