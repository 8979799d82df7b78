include = ["signoff/viana_tsc.limits.toml", "signoff/viana_tsc.layout.toml"]
design = "design.json"
patience = 2

# the kit's model ORs each write into the old word, so the project's own models stand in
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]
