include = ["signoff/viana_tsc_1100.limits.toml", "signoff/viana_tsc.layout.toml", "signoff/viana_tsc.frozen.toml"]
design = "designs/viana_tsc_1100.json"
patience = 2

# the flow's folder; -D flow=FOLDER times another layout of the same netlist kind
[vars]
flow = "build/flow/taps5"

# the 1,100 MHz speed grade (release 2.0): the same layout and bench, with the core clock at 0.909 ns; its design
# description differs from design.json only in the core clock's period (scripts/grade_design.py writes it), which
# sign-off gives the bench as +period_ns

# the modes, with the core clock's period in ps for the constraints
[[mode]]
name = "func"
sdc = ["constraints/viana_tsc.sdc"]
vars = { TSC_CORE_PERIOD_PS = "909" }

[[mode]]
name = "shift"
sdc = ["constraints/viana_tsc.sdc"]
vars = { TSC_CORE_PERIOD_PS = "909" }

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

