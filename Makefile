TAPS ?= 5
FLOW ?= build/flow/taps$(TAPS)
RTL ?= $(shell python3 flow/sources.py)
PNR_THREADS = 8
SIGNOFF_CONFIG ?= signoff/viana_tsc.toml
PYTHON = python3

include tools/tools.mk

LAYOUT = FLOW_BUILD=$(FLOW) FLOW_THREADS=$(PNR_THREADS) $(PNR)

# one layout stage: its script, its log, and the log held to no error and no constraint that matches nothing
define layout
	$(LAYOUT) flow/$(1).tcl > $(FLOW)/$(1).log 2>&1 || (tail -20 $(FLOW)/$(1).log; exit 1)
	$(PYTHON) flow/log_check.py $(FLOW)/$(1).log
endef

STAMP = $(PYTHON) flow/stamp.py
COMMON = flow/common.tcl flow/log_check.py constraints/viana_tsc.sdc $(PNR_SCRIPTS)
LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF)/fakeram_256x64.lef $(LEF)/fakeram_256x128.lef

.DELETE_ON_ERROR:
.PHONY: all synth floorplan place timing picture check equiv early ci trial cts route finish signoff clean FORCE
all: place timing

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
place: $(FLOW)/placed.odb
timing: $(FLOW)/timing.txt
picture: $(FLOW)/placed.png

# each stage reruns when the content of its inputs changes; a stamp holds their hashes
$(FLOW)/synth.inputs: FORCE
	@$(STAMP) $@ $(SYNTH_SCRIPTS) constraints/viana_tsc.sdc $(RTL) -- TAPS=$(TAPS) RTL="$(RTL)"

$(FLOW)/synth.v: $(FLOW)/synth.inputs
	$(SYNTH) $(TAPS) $(FLOW) $(RTL) > $(FLOW)/synth.log 2>&1 || (tail -20 $(FLOW)/synth.log; exit 1)

$(FLOW)/floorplan.inputs: $(FLOW)/synth.v FORCE
	@$(STAMP) $@ $(FLOW)/synth.v flow/floorplan.py flow/floorplan.tcl flow/power.tcl flow/scan_swap.tcl flow/fences.tcl $(COMMON)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.inputs
	$(PYTHON) flow/floorplan.py $(FLOW)/synth.v $(FLOW)/plan.tcl $(FLOW)/floorplan.json $(CELL_LEFS)
	$(call layout,floorplan)

$(FLOW)/global.inputs: $(FLOW)/floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW)/floorplan.odb flow/global_place.tcl $(COMMON)

$(FLOW)/global.odb: $(FLOW)/global.inputs
	$(call layout,global_place)

$(FLOW)/scan.inputs: $(FLOW)/global.odb FORCE
	@$(STAMP) $@ $(FLOW)/global.odb flow/scan.tcl flow/scan_stitch.tcl $(COMMON)

$(FLOW)/scan.odb: $(FLOW)/scan.inputs
	$(call layout,scan)

$(FLOW)/placed.inputs: $(FLOW)/scan.odb FORCE
	@$(STAMP) $@ $(FLOW)/scan.odb $(FLOW)/plan.tcl flow/place.tcl flow/fences.tcl $(COMMON)

$(FLOW)/placed.odb: $(FLOW)/placed.inputs
	$(call layout,place)

$(FLOW)/timing.inputs: $(FLOW)/placed.odb FORCE
	@$(STAMP) $@ $(FLOW)/placed.odb flow/report.tcl flow/paths.py $(COMMON)

$(FLOW)/timing.txt: $(FLOW)/timing.inputs
	$(call layout,report)
	$(PYTHON) flow/paths.py $(FLOW)/paths.txt $(FLOW)/timing.txt $(FLOW)/report.log
	@cat $(FLOW)/timing.txt

$(FLOW)/placed.png: $(FLOW)/placed.odb
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW) openroad -no_splash -gui -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1 || (tail -20 $(FLOW)/picture.log; exit 1)

# the floorplan and scan targets, and the check's own failing case
check: $(FLOW)/placed.odb
	$(PYTHON) flow/check_floorplan.py $(FLOW)
	$(PYTHON) flow/check_floorplan.py --expect-failure tests/cases/floorplan_faults.json $(FLOW)

equiv: $(FLOW)/placed.odb
	$(EQUIV) $(FLOW) $(RTL)

early: $(FLOW)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/placed.def

# continuous integration: synthesis through detailed placement, the floorplan check, equivalence, early sign-off
ci: place timing check equiv early

# trial synthesis at 3, 5 and 7 taps
trial:
	$(MAKE) synth TAPS=3
	$(MAKE) synth TAPS=5
	$(MAKE) synth TAPS=7
	$(PYTHON) flow/cell_counts.py build/flow/taps3 build/flow/taps5 build/flow/taps7

cts route finish signoff:
	@echo "make $@: this stage is not part of the flow yet" >&2
	@exit 1

clean:
	rm -rf $(FLOW)
