include = "signoff/bpu_part.limits.toml"
design = "designs/bpu_part.json"

[[macro]]
name = "fakeram_256x64"
model = ["views/fakeram_256x64.v"]
