include = "signoff/kedge_esp.limits.toml"
design = "designs/kedge_esp.json"

# the kit SRAM of every partition bank
[[macro]]
name = "fakeram_256x128"
