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

# scan flops are replaced in the layout flow, and stitching rewires the chain ends
[[inserted]]
stage = "layout"
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
reason = "scan replacement and stitching are stages of the layout flow, after synthesis"
