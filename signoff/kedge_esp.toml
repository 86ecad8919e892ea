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
ports = ["scan_in*", "scan_out*"]
reason = "scan replacement and stitching are stages of the layout flow, after synthesis"

# The chain ends keep the scan mode's budget in the functional mode too, where scan_en is held
# at 0 and their paths are false; the limits give them a budget in the scan mode only.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
