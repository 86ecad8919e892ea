include = ["signoff/kedge_esp.limits.toml", "signoff/kedge_esp.pads.toml"]
design = "designs/kedge_esp.json"

# where the top is built; CI builds its early run elsewhere
[vars]
top_build = "build/kedge_esp"

# the kit SRAM of every partition bank
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "kedge_part"
lef = "$top_build/part_views/kedge_part.lef"
gds = "build/kedge_part/final.gds"
report = "build/kedge_part/signoff_full/report.json"
lib = { slow = "$top_build/part_views/kedge_part_SS.lib", typical = "$top_build/part_views/kedge_part_TT.lib", fast = "$top_build/part_views/kedge_part_FF.lib" }

[[mode]]
name = "func"
sdc = ["constraints/kedge_esp.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/kedge_esp.scan.sdc"]

[files]
synth = "$top_build/synth.v"
odb = "$top_build/final.odb"
gds = "$top_build/final.gds"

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
