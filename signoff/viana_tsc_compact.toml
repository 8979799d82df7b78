include = ["signoff/viana_tsc_compact.limits.toml", "signoff/viana_tsc.layout.toml"]
design = "design.json"
patience = 2

# the compact layout, at 1.0 GHz only
[vars]
flow = "build/flow/compact"

# a new outline: the ports and their order on each edge stay those of the full-size layout (release 2.0's), the
# pins move with the edges
[frozen]
start = "build/flow/taps5/final.def"
keep = ["ports", "pin_order"]

[[mode]]
name = "func"
sdc = ["constraints/viana_tsc.sdc"]
vars = { TSC_CORE_PERIOD_PS = "1000" }

[[mode]]
name = "shift"
sdc = ["constraints/viana_tsc.sdc"]
vars = { TSC_CORE_PERIOD_PS = "1000" }

# the kit's model ORs each write into the old word, so the project's own models stand in
[[macro]]
name = "fakeram_256x64"
model = ["sim/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["sim/fakeram_256x128.v"]

# sign-off power and IR drop at full load, in the window that the full_load run prints
[power]
workload = "test=full_load"
from_ns = "window_start_ns"
to_ns = "window_end_ns"
