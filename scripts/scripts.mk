# the measurements that sign-off does not make, on the netlists of $(FLOW)
POWER_NETLIST ?= $(FLOW)/synth.v
POWER_DEF ?=
POWER_SPEF ?=
POWER_OUT ?= build/power/$(notdir $(FLOW))
POWER_THREADS ?= 4
POWER_FLAGS ?=
POWER_TIMER ?= openroad
POWER_SIMULATED = $(if $(POWER_DEF),$(POWER_OUT)/placed.v,$(POWER_NETLIST))
VT_DESIGN ?= $(FLOW)/placed.def
GATING_DESIGN ?= $(FLOW)/synth.v
UTILIZATION_DEF ?= $(FLOW)/floorplan.def
UTILIZATION_TARGET ?= 53
UTILIZATION_TOLERANCE ?= 1
RESET_NETLIST ?= $(FLOW)/synth.v
SCRIPT_CASES = tests/cases/scripts

.PHONY: power power-breakdown isolation vtmix clockgating utilization reset-assertion script-cases

# bench runs on the RTL, replayed on the netlist; the partial-load trace stays for the isolation check;
# parasitics extracted when POWER_SPEF names them, else estimated from the DEF's placement
power:
	$(PYTHON) scripts/power_ratio.py $(if $(POWER_DEF),--def $(POWER_DEF),--netlist $(POWER_NETLIST)) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --sdc constraints/viana_tsc.sdc --rtl $(RTL) --bench-out build/power/bench --out $(POWER_OUT) \
	  --threads $(POWER_THREADS) --openroad $(POWER_TIMER) --keep partial_load $(POWER_FLAGS)

# each workload's power by unit and kind, after make power with POWER_FLAGS=--breakdown on the same layout
power-breakdown:
	$(PYTHON) scripts/power_breakdown.py $(POWER_DEF) $(POWER_OUT) --out $(POWER_OUT)/breakdown.rst

isolation:
	$(PYTHON) scripts/operand_isolation.py $(POWER_OUT)/partial_load.vcd --netlist $(POWER_SIMULATED)

vtmix:
	$(PYTHON) scripts/vt_mix.py $(VT_DESIGN)

clockgating:
	$(PYTHON) scripts/clock_gating.py $(GATING_DESIGN)

utilization:
	$(PYTHON) scripts/utilization.py $(UTILIZATION_DEF) --target $(UTILIZATION_TARGET) --tolerance $(UTILIZATION_TOLERANCE)

reset-assertion:
	$(PYTHON) scripts/reset_assertion.py $(RESET_NETLIST)

# each check must fail on its own bad case with exit code 1; 2 would mean that it could not run
script-cases:
	$(PYTHON) scripts/vt_mix.py $(SCRIPT_CASES)/vt_mix_slvt.v; test $$? -eq 1
	$(PYTHON) scripts/clock_gating.py $(SCRIPT_CASES)/clock_gating_ungated.v; test $$? -eq 1
	$(PYTHON) scripts/utilization.py $(SCRIPT_CASES)/utilization_sparse.def --target $(UTILIZATION_TARGET); test $$? -eq 1
	$(PYTHON) scripts/operand_isolation.py $(SCRIPT_CASES)/isolation_toggles.vcd; test $$? -eq 1
	$(PYTHON) scripts/reset_assertion.py $(SCRIPT_CASES)/reset_async.v; test $$? -eq 1
	$(PYTHON) scripts/power_ratio.py --netlist $(SCRIPT_CASES)/power_ratio/netlist.v --top power_case \
	  --sdc $(SCRIPT_CASES)/power_ratio/power_case.sdc --traces $(SCRIPT_CASES)/power_ratio \
	  --window-from 0 --window-to end --out build/power/cases --openroad $(POWER_TIMER); test $$? -eq 1
