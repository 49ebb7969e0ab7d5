include = "signoff/oxlip_pf.limits.toml"
design = "designs/oxlip_pf.json"

[[macro]]
name = "fakeram7_128x64"
model = ["tb/models/fakeram7_128x64.sv"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.sv"]
