include = "signoff/kedge_part.limits.toml"
design = "designs/kedge_part.json"

# the kit SRAM of every partition bank
[[macro]]
name = "fakeram_256x128"

# timing modes, one constraint file each
[[mode]]
name = "func"
sdc = ["constraints/kedge_part.func.sdc"]

[[mode]]
name = "scan"
sdc = ["constraints/kedge_part.scan.sdc"]

[files]
synth = "build/kedge_part/synth.v"
odb = "build/kedge_part/final.odb"
gds = "build/kedge_part/final.gds"

# scan flops are replaced in the layout flow, and stitching rewires the chain ends
[[inserted]]
stage = "layout"
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan replacement and stitching are stages of the layout flow, after synthesis"

# Port budgets of the partition. The spine keeps 750 ps of each cycle for its
# own register and the wire along the spine, and the partition gets 500 ps
# (constraints/kedge_part.func.sdc derives the split).
[[timing.port]]
name = "*"
modes = ["func"]
input_ns = [0.0, 0.750]
output_ns = [0.0, 0.750]

[[timing.port]]
name = "*"
modes = ["scan"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "*"
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0
