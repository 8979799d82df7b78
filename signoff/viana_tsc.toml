include = ["signoff/viana_tsc.limits.toml", "signoff/viana_tsc.layout.toml", "signoff/viana_tsc.frozen.toml"]
design = "design.json"
patience = 2

# the flow's folder; -D flow=FOLDER times another layout of the same netlist kind
[vars]
flow = "build/flow/taps5"

# the modes, with the core clock's period in ps for the constraints (the 1,100 MHz grade's configuration gives 909)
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

# sign-off power and IR drop at full load: the full_load run, in the window that it prints (the same window
# that the project's power ratios take), not the whole run with start-up and configuration
[power]
workload = "test=full_load"
from_ns = "window_start_ns"
to_ns = "window_end_ns"

