TAPS ?= 5
FLOW ?= build/flow/taps$(TAPS)
RTL ?= $(shell python3 flow/sources.py)
# the checkout's own RTL, which the release rebuilds start from whatever RTL a sub-make is given
SOURCE_RTL := $(shell python3 flow/sources.py)
PNR_THREADS = 8
SIGNOFF_CONFIG ?= signoff/viana_tsc.toml
PYTHON = python3

# Release 1.0's layout is rebuilt from rtl/ with later changes taken back, through the whole flow in a folder of its
# own, and its final DEF must equal the released one byte for byte. Release 1.1 is that layout with the functional
# ECO, release 1.2 a new implementation of 1.1's RTL at 1.1's outline, pins and power grid, each rebuilt in a folder
# of its own and held to its released DEF in turn. Release 1.3 is a metal-only ECO of release 1.2's layout on its
# spare cells, rebuilt in its own folder from the rebuilt 1.2 layout (ECO_START). Release 2.0 is a new
# implementation in $(FLOW), closed at the 1,100 MHz grade's period, at release 1.3's outline, pins and pin order;
# sign-off compares the two ([frozen]). ECO_START empty runs the whole flow.
RELEASE_1_0 = build/flow/release-1.0
RELEASE_1_1 = build/flow/release-1.1
RELEASE_1_2 = build/flow/release-1.2
RELEASE_1_3 = build/flow/release-1.3
# release 3.0's RTL is rtl/ with release 3.1's changes (releases/rtl-3.1.patch) taken back, and release 1.3's takes
# back release 2.0's changes (releases/rtl-2.0.patch) too; release 1.2's takes back release 1.3's change
# (releases/rtl-1.3.patch) as well, release 1.1's release 1.2's changes (releases/rtl-1.2.patch), and release 1.0's
# the rounding ECO's patch
RELEASE_1_3_RTL = $(patsubst rtl/%,$(RELEASE_1_3)/src/rtl/%,$(SOURCE_RTL))
RELEASE_1_2_RTL = $(patsubst rtl/%,$(RELEASE_1_2)/src/rtl/%,$(SOURCE_RTL))
RELEASE_1_1_RTL = $(patsubst rtl/%,$(RELEASE_1_1)/src/rtl/%,$(SOURCE_RTL))
RELEASE_1_0_RTL = $(subst $(RELEASE_1_1)/src/rtl/tsc_lms.sv,$(RELEASE_1_0)/rtl/tsc_lms.sv,$(RELEASE_1_1_RTL))
RELEASE_1_0_DEF_MD5 = 7b3126a2c85943da056520b5a3e50d02
RELEASE_1_0_MAKE = $(MAKE) FLOW=$(RELEASE_1_0) RTL="$(RELEASE_1_0_RTL)" ECO_START= LAYOUT_VERSION=1.0
RELEASE_1_1_DEF_MD5 = c203cdd5c8d5a0dc1e9617f92ee78cde
RELEASE_1_1_MAKE = $(MAKE) FLOW=$(RELEASE_1_1) RTL="$(RELEASE_1_1_RTL)" ECO_START=$(RELEASE_1_0)/final.odb LAYOUT_VERSION=1.1
RELEASE_1_2_DEF_MD5 = 906c0c9891b9d29fe81b296131523071
RELEASE_1_2_MAKE = $(MAKE) FLOW=$(RELEASE_1_2) RTL="$(RELEASE_1_2_RTL)" ECO_START= LAYOUT_VERSION=1.2
RELEASE_1_3_DEF_MD5 = 20763679104db5ee9c1e7b4fc909ac19
RELEASE_1_3_MAKE = $(MAKE) FLOW=$(RELEASE_1_3) RTL="$(RELEASE_1_3_RTL)" ECO_START=$(RELEASE_1_2)/final.odb LAYOUT_VERSION=1.3
ECO_START ?=
# the layout scripts keep each release's steps: release 1.2 adds spare cells and its clock-tree and placement
# changes, release 1.3 patches on spare cells, release 2.0 places fill again
LAYOUT_VERSION ?= 2.0
# the core clock's period in ps that synthesis and the layout stages close to: release 2.0's layout serves both
# speed grades, so it closes to the 1,100 MHz grade's 909 ps; earlier releases, and release 3.0's compact layout,
# which is signed off at 1.0 GHz only, to 1,000
FLOW_PERIOD_PS ?= $(if $(filter 2.%,$(LAYOUT_VERSION)),909,1000)
SYNTH_PERIOD_PS ?= $(FLOW_PERIOD_PS)
# synthesis from release 2.0 favours area beside the clock, which kept release 2.0's floorplan at the planned
# utilization; at 1,000 ps it gave the compact layout 2% less cell area after routing than 909 ps did (run 37)
SYNTH_GOAL ?= $(if $(filter 1.%,$(LAYOUT_VERSION)),,area)

# release 3.0's compact layout of release 2.0's RTL, at 1.0 GHz only, in a folder of its own: its die is a share of
# the frozen outline's area (DIE_PERCENT), and its global placement packs the cells closer (PLACE_DENSITY)
COMPACT = build/flow/compact
COMPACT_DIE_PERCENT = 85
COMPACT_PLACE_DENSITY = 0.70
# spare-cell tiles of 21 um give the compact core 53 groups; 24 um gave it 39, under release 1.2's plan of 48
COMPACT_SPARE_TILE = 21
# release 3.1's full-size placement leaves 47 tiles of 24 um with enough logic for a group, one under the plan's
# 48, so its tiles are 23 um (51 groups, against release 2.0's 50 at 24 um)
FULL_SPARE_TILE = 23
COMPACT_MAKE = $(MAKE) FLOW=$(COMPACT) ECO_START= LAYOUT_VERSION=3.0
DIE_PERCENT ?= $(if $(filter 3.%,$(LAYOUT_VERSION)),$(COMPACT_DIE_PERCENT))
PLACE_DENSITY ?= $(if $(filter 3.%,$(LAYOUT_VERSION)),$(COMPACT_PLACE_DENSITY))
SPARE_TILE ?= $(if $(filter 3.%,$(LAYOUT_VERSION)),$(COMPACT_SPARE_TILE),$(if $(filter 2.%,$(LAYOUT_VERSION)),$(FULL_SPARE_TILE)))

PERIOD_STAMP = $(if $(filter-out 1000,$(FLOW_PERIOD_PS)),FLOW_PERIOD_PS=$(FLOW_PERIOD_PS))
OUTLINE_STAMP = $(if $(DIE_PERCENT),DIE_PERCENT=$(DIE_PERCENT))
DENSITY_STAMP = $(if $(PLACE_DENSITY),PLACE_DENSITY=$(PLACE_DENSITY))
SPARE_STAMP = $(if $(SPARE_TILE),SPARE_TILE=$(SPARE_TILE))

# the floorplan of the layout that the flow ends in: the start layout's under an ECO
FLOORPLAN_FLOW = $(if $(ECO_START),$(patsubst %/,%,$(dir $(ECO_START))),$(FLOW))

include tools/tools.mk
include tests/tests.mk
include scripts/scripts.mk

LAYOUT = FLOW_BUILD=$(FLOW) FLOW_THREADS=$(PNR_THREADS) LAYOUT_VERSION=$(LAYOUT_VERSION) TSC_CORE_PERIOD_PS=$(FLOW_PERIOD_PS) $(if $(PLACE_DENSITY),PLACE_DENSITY=$(PLACE_DENSITY)) $(if $(SPARE_TILE),SPARE_TILE=$(SPARE_TILE)) $(PNR)

# one layout stage: its script, its log, and the log held to no error and no constraint that matches nothing
define layout
	$(LAYOUT) flow/$(1).tcl > $(FLOW)/$(1).log 2>&1 || (tail -20 $(FLOW)/$(1).log; exit 1)
	$(PYTHON) flow/log_check.py $(FLOW)/$(1).log
endef

STAMP = $(PYTHON) flow/stamp.py
comma = ,
COMMON = flow/common.tcl flow/log_check.py constraints/viana_tsc.sdc $(PNR_SCRIPTS)
LEF = $(FLOW_HOME)/platforms/asap7/lef
CELL_LEFS = $(LEF)/asap7sc7p5t_28_R_1x_220121a.lef $(LEF)/asap7sc7p5t_28_L_1x_220121a.lef \
            $(LEF)/asap7sc7p5t_28_SL_1x_220121a.lef $(LEF)/fakeram_256x64.lef $(LEF)/fakeram_256x128.lef

.DELETE_ON_ERROR:
FORCE:
.PHONY: correlation integration layout-picture placement-picture exception-endpoints own-checks model-checks test all synth floorplan place timing picture check equiv early ci trial cts route eco finish gds views views-gds views-lef views-liberty views-netlist views-spef views-sdc views-sdc-check view-timing signoff scan clean FORCE
all: place timing

synth: $(FLOW)/synth.v
floorplan: $(FLOW)/floorplan.odb
place: $(FLOW)/placed.odb
timing: $(FLOW)/timing.txt
picture: $(FLOW)/placed.png

# each stage reruns when the content of its inputs changes; a stamp holds their hashes
$(FLOW)/synth.inputs: FORCE
	@$(STAMP) $@ $(SYNTH_SCRIPTS) constraints/viana_tsc.sdc $(RTL) -- TAPS=$(TAPS) RTL="$(RTL)" $(if $(filter-out 1000,$(SYNTH_PERIOD_PS)),SYNTH_PERIOD_PS=$(SYNTH_PERIOD_PS)) $(if $(SYNTH_GOAL),SYNTH_GOAL=$(SYNTH_GOAL))

$(FLOW)/synth.v: $(FLOW)/synth.inputs
	TSC_CORE_PERIOD_PS=$(SYNTH_PERIOD_PS) SYNTH_GOAL=$(SYNTH_GOAL) $(SYNTH) $(TAPS) $(FLOW) $(RTL) > $(FLOW)/synth.log 2>&1 || (tail -20 $(FLOW)/synth.log; exit 1)

$(FLOW)/floorplan.inputs: $(FLOW)/synth.v FORCE
	@$(STAMP) $@ $(FLOW)/synth.v flow/floorplan.py flow/floorplan.tcl flow/power.tcl flow/scan_swap.tcl flow/fences.tcl $(COMMON) -- LAYOUT_VERSION=$(LAYOUT_VERSION) $(PERIOD_STAMP) $(OUTLINE_STAMP)

$(FLOW)/floorplan.odb: $(FLOW)/floorplan.inputs
	$(PYTHON) flow/floorplan.py $(if $(DIE_PERCENT),--die-percent $(DIE_PERCENT)) $(FLOW)/synth.v $(FLOW)/plan.tcl $(FLOW)/floorplan.json $(CELL_LEFS)
	$(call layout,floorplan)

$(FLOW)/global.inputs: $(FLOW)/floorplan.odb FORCE
	@$(STAMP) $@ $(FLOW)/floorplan.odb flow/global_place.tcl $(COMMON) -- LAYOUT_VERSION=$(LAYOUT_VERSION) $(PERIOD_STAMP) $(DENSITY_STAMP)

$(FLOW)/global.odb: $(FLOW)/global.inputs
	$(call layout,global_place)

$(FLOW)/scan.inputs: $(FLOW)/global.odb FORCE
	@$(STAMP) $@ $(FLOW)/global.odb flow/scan.tcl flow/scan_stitch.tcl $(COMMON) -- LAYOUT_VERSION=$(LAYOUT_VERSION) $(PERIOD_STAMP)

$(FLOW)/scan.odb: $(FLOW)/scan.inputs
	$(call layout,scan)

$(FLOW)/placed.inputs: $(FLOW)/scan.odb FORCE
	@$(STAMP) $@ $(FLOW)/scan.odb $(FLOW)/plan.tcl flow/place.tcl flow/fences.tcl flow/spares.tcl $(COMMON) -- LAYOUT_VERSION=$(LAYOUT_VERSION) $(PERIOD_STAMP) $(SPARE_STAMP)

$(FLOW)/placed.odb: $(FLOW)/placed.inputs
	$(call layout,place)

$(FLOW)/timing.inputs: $(FLOW)/placed.odb FORCE
	@$(STAMP) $@ $(FLOW)/placed.odb flow/report.tcl flow/paths.py $(COMMON) -- LAYOUT_VERSION=$(LAYOUT_VERSION) $(PERIOD_STAMP)

$(FLOW)/timing.txt: $(FLOW)/timing.inputs
	$(call layout,report)
	$(PYTHON) flow/paths.py $(FLOW)/paths.txt $(FLOW)/timing.txt $(FLOW)/report.log
	@cat $(FLOW)/timing.txt

$(FLOW)/placed.png: $(FLOW)/placed.odb
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW) openroad -no_splash -gui -exit flow/picture.tcl > $(FLOW)/picture.log 2>&1 || (tail -20 $(FLOW)/picture.log; exit 1)

# the floorplan and scan targets, and the check's own failing case
# spare cells from release 1.2 on, at least its plan's 48 groups of 18 cells
SPARE_PLAN = $(if $(filter 1.0 1.1,$(LAYOUT_VERSION)),,--spares 48 864)

# The compact layout's pins keep release 2.0's edges and order. Release 2.0's plan is that of the frozen outline,
# which floorplan.py derives from the ports alone, so it is drawn again from the compact layout's own netlist
# rather than read from release 2.0's flow folder, which CI builds at the same time.
FROZEN_PLAN = $(if $(filter 3.%,$(LAYOUT_VERSION)),$(FLOW)/frozen/plan.tcl)

$(FLOW)/frozen/plan.tcl: $(FLOW)/synth.v flow/floorplan.py
	@mkdir -p $(FLOW)/frozen
	$(PYTHON) flow/floorplan.py $(FLOW)/synth.v $@ $(FLOW)/frozen/floorplan.json $(CELL_LEFS)

check: $(FLOW)/placed.odb $(FROZEN_PLAN)
	$(PYTHON) flow/check_floorplan.py $(SPARE_PLAN) $(if $(FROZEN_PLAN),--frozen-plan $(FROZEN_PLAN)) $(FLOW)
	$(PYTHON) flow/check_floorplan.py $(SPARE_PLAN) $(if $(FROZEN_PLAN),--frozen-plan $(FROZEN_PLAN)) --expect-failure tests/cases/floorplan_faults.json $(FLOW)

equiv: $(FLOW)/placed.odb
	$(EQUIV) $(FLOW) $(RTL)

early: $(FLOW)/placed.odb
	signoff run $(SIGNOFF_CONFIG) --early $(FLOW)/placed.def

# sign-off's [frozen] section, from the ECO stage's list of the released cells that it removed; the committed file
# must equal the one that the build gives
.PHONY: eco-frozen eco-frozen-check
eco-frozen: $(FLOW)/eco.odb
	$(PYTHON) flow/eco_frozen.py $(FLOW)/patch_removed.txt $(RELEASE_1_0)/final.def signoff/viana_tsc.eco.toml

eco-frozen-check: $(FLOW)/eco.odb
	$(PYTHON) flow/eco_frozen.py $(FLOW)/patch_removed.txt $(RELEASE_1_0)/final.def $(FLOW)/viana_tsc.eco.toml
	diff signoff/viana_tsc.eco.toml $(FLOW)/viana_tsc.eco.toml

# the ECO's target netlist from a copy of the synthesized netlist with one register renamed, so that the names
# of the two netlists no longer pair, must be refused
.PHONY: eco-target-fault
eco-target-fault: $(FLOW)/synth.v $(RELEASE_1_0)/final.v
	sed 's/u_lms\.skew_step\[0\]/u_lms.skew_step_renamed[0]/' $(FLOW)/synth.v > $(FLOW)/synth_fault.v
	! $(PYTHON) flow/eco_target.py $(FLOW)/synth_fault.v $(RELEASE_1_0)/final.v $(FLOW)/target_fault.v > $(FLOW)/target_fault.log 2>&1
	grep -q "skew_step.* not in the" $(FLOW)/target_fault.log

# the ECO's routed database against the RTL; then a copy whose valid output is inverted, which must be found unequal
.PHONY: eco-equiv eco-equiv-fault
eco-equiv: $(FLOW)/eco.odb
	$(EQUIV) $(FLOW) $(RTL) --netlist $(FLOW)/eco.v

eco-equiv-fault: $(FLOW)/eco.odb
	$(PYTHON) tests/faults/invert_output.py $(FLOW)/eco.v dsp_valid_o $(FLOW)/eco_fault.v
	$(EQUIV) $(FLOW) $(RTL) --netlist $(FLOW)/eco_fault.v; test $$? -eq 1

# each release's RTL changes against the one before, which the release layouts' rebuilds take back: written from
# the repository's history (git diff of rtl/ between the release commits, and since release 1.3's for release 2.0);
# the rebuilt layouts' DEF checks hold them
.PHONY: release-patch
release-patch:
	{ printf '%s\n' "release 1.2's changes to rtl/ against release 1.1 (commit $(RELEASE_1_1_COMMIT)), written by make release-patch;" \
	  "make takes them back (patch -R) to rebuild releases 1.1 and 1.0 from this checkout"; \
	  git diff $(RELEASE_1_1_COMMIT) $(RELEASE_1_2_COMMIT) -- rtl/; } > releases/rtl-1.2.patch
	{ printf '%s\n' "release 1.3's change to rtl/ against release 1.2 (commit $(RELEASE_1_2_COMMIT_SHORT)), written by make release-patch;" \
	  "make takes it back (patch -R) to rebuild releases 1.2, 1.1 and 1.0 from this checkout"; \
	  git diff $(RELEASE_1_2_COMMIT) $(RELEASE_1_3_COMMIT) -- rtl/; } > releases/rtl-1.3.patch
	{ printf '%s\n' "release 2.0's changes to rtl/ against release 1.3 (commit $(RELEASE_1_3_COMMIT)), written by make release-patch;" \
	  "make takes them back (patch -R) to rebuild releases 1.3, 1.2, 1.1 and 1.0 from this checkout"; \
	  git diff $(RELEASE_1_3_COMMIT) $(RELEASE_3_0_COMMIT) -- rtl/; } > releases/rtl-2.0.patch
	{ printf '%s\n' "release 3.1's changes to rtl/ against release 3.0 (commit $(RELEASE_3_0_COMMIT)), written by make release-patch;" \
	  "make takes them back (patch -R) to rebuild releases 1.3, 1.2, 1.1 and 1.0 and to run the directed tests on release 3.0's RTL"; \
	  git diff $(RELEASE_3_0_COMMIT) -- rtl/; } > releases/rtl-3.1.patch

# continuous integration, three parts side by side: the full-size layout's flow with its floorplan check, early
# sign-off in both grades, the placed netlist's equivalence with the RTL, the reset pins' fanout in the synthesized
# netlist and the final DEF byte for byte; release 1.2's layout with its floorplan check, and on it release 1.3's ECO
# on the spares (final DEF byte for byte), which sign-off's frozen check and the LEF check compare with, with the
# ECO's failing cases, its equivalence with release 1.3's RTL and the GDS comparison; and the compact layout through
# placement with its floorplan check, early sign-off and the placed netlist's equivalence with the RTL
CI_PARTS = ci-early ci-eco ci-compact
.PHONY: $(CI_PARTS) ci-releases
ci:
	$(MAKE) -j3 --output-sync=recurse $(CI_PARTS)

# releases 1.0 and 1.1 rebuilt (each final DEF byte for byte) with release 1.0's floorplan check and release 1.1's
# functional ECO, its target and exception checks. No layout of release 3.1 needs that ECO, so this part is outside
# CI and make signoff; it last ran in CI at release 3.0's commit, and runs at release 3.1's too.
ci-releases: release-1.1-layout
	$(RELEASE_1_0_MAKE) check
	$(RELEASE_1_1_MAKE) eco-target-fault eco-frozen-check

# once placed, the full-size layout's early checks of each grade and its routing to the final DEF run side by side: they
# read the placed database and write apart
ci-early:
	$(MAKE) check
	$(MAKE) -j3 --output-sync=recurse ci-early-1000 ci-early-1100 release-3.1-layout

.PHONY: ci-early-1000 ci-early-1100
ci-early-1000:
	$(MAKE) early equiv

ci-early-1100:
	$(MAKE) early SIGNOFF_CONFIG=signoff/viana_tsc_1100.toml
	$(MAKE) reset-assertion RESET_NETLIST=$(FLOW)/synth.v

ci-compact:
	$(COMPACT_MAKE) check early equiv SIGNOFF_CONFIG=signoff/viana_tsc_compact.toml

ci-eco: release-1.3-layout
	$(RELEASE_1_2_MAKE) check
	$(RELEASE_1_3_MAKE) spare-patch-fault spare-wires-fault eco-equiv gds-layers gds-layers-fault

# the model's closed loops on the offset's fraction and the rate change, each against its earlier rule, and the
# settled error of every estimate under the update's rounding, about two minutes on four processes
model-checks:
	$(PYTHON) model/offset_settling.py
	$(PYTHON) model/half_rate_delay.py
	$(PYTHON) model/rounding_sweep.py --processes 4

# the README's test command: the model's cases, the bench with coverage and mutants (and the bench at the 1,100 MHz
# grade's period), the four-state reset simulation and its fault, the config-side write in a core reset's window,
# the RTL assertions on planted faults, the LMS unit's trim with back above hi and release 1.2's unit on it, the
# bench's trim case with back above hi and release 1.2's RTL on it, then the layouts
.PHONY: test-function
test:
	$(MAKE) -j4 --output-sync=recurse test-function $(CI_PARTS)

test-function:
	$(MAKE) -j2 --output-sync=recurse test-signoff test-cases

.PHONY: test-signoff test-cases
test-signoff:
	$(PYTHON) model/gen_cases.py --check
	$(MAKE) grade-design
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out build/signoff_function
	signoff run signoff/viana_tsc_1100.toml --only design,bench --out build/signoff_function_1100

test-cases:
	$(MAKE) model-checks
	$(MAKE) reset-x reset-x-fault reset-window-write assertion-faults lms-step lms-step-fault lms-rounding script-cases
	$(MAKE) lms-step LMS_STEP_ARGS=+back_above_hi
	$(MAKE) lms-step-back-fault
	$(MAKE) trim-back
	$(MAKE) lanes-clock-idle
	$(MAKE) config-requests config-requests-3.0

# trial synthesis at 3, 5 and 7 taps
trial:
	$(MAKE) synth TAPS=3
	$(MAKE) synth TAPS=5
	$(MAKE) synth TAPS=7
	$(PYTHON) flow/cell_counts.py build/flow/taps3 build/flow/taps5 build/flow/taps7

cts: $(FLOW)/cts.odb

$(FLOW)/cts.inputs: $(FLOW)/placed.odb FORCE
	@$(STAMP) $@ $(FLOW)/placed.odb flow/cts.tcl flow/clock.tcl $(COMMON) -- LAYOUT_VERSION=$(LAYOUT_VERSION) $(PERIOD_STAMP)

$(FLOW)/cts.odb: $(FLOW)/cts.inputs
	$(call layout,cts)

route: $(FLOW)/route.odb

$(FLOW)/route.inputs: $(FLOW)/cts.odb FORCE
	@$(STAMP) $@ $(FLOW)/cts.odb flow/route.tcl flow/through_rule.tcl flow/clock.tcl $(COMMON) -- LAYOUT_VERSION=$(LAYOUT_VERSION) $(PERIOD_STAMP)

$(FLOW)/route.odb: $(FLOW)/route.inputs
	$(call layout,route)

eco: $(FLOW)/eco.odb


$(RELEASE_1_3_RTL) &: $(SOURCE_RTL) releases/rtl-3.1.patch releases/rtl-2.0.patch
	rm -rf $(RELEASE_1_3)/src
	mkdir -p $(RELEASE_1_3)/src/rtl
	cp $(SOURCE_RTL) $(RELEASE_1_3)/src/rtl/
	patch -R -s -p1 -d $(RELEASE_1_3)/src < releases/rtl-3.1.patch
	if grep -q '^diff --git' releases/rtl-2.0.patch; then patch -R -s -p1 -d $(RELEASE_1_3)/src < releases/rtl-2.0.patch; fi

$(RELEASE_1_2_RTL) &: $(RELEASE_1_3_RTL) releases/rtl-1.3.patch
	rm -rf $(RELEASE_1_2)/src
	mkdir -p $(RELEASE_1_2)/src/rtl
	cp $(RELEASE_1_3_RTL) $(RELEASE_1_2)/src/rtl/
	patch -R -s -p1 -d $(RELEASE_1_2)/src < releases/rtl-1.3.patch

$(RELEASE_1_1_RTL) &: $(RELEASE_1_2_RTL) releases/rtl-1.2.patch
	rm -rf $(RELEASE_1_1)/src
	mkdir -p $(RELEASE_1_1)/src/rtl
	cp $(RELEASE_1_2_RTL) $(RELEASE_1_1)/src/rtl/
	patch -R -s -p1 -d $(RELEASE_1_1)/src < releases/rtl-1.2.patch

$(RELEASE_1_0)/rtl/tsc_lms.sv: $(RELEASE_1_1)/src/rtl/tsc_lms.sv eco/lms_rounding.patch
	mkdir -p $(dir $@)
	patch -R -s -o - $(RELEASE_1_1)/src/rtl/tsc_lms.sv eco/lms_rounding.patch > $@

ifneq ($(FLOW),$(RELEASE_1_0))
$(RELEASE_1_0)/final.odb $(RELEASE_1_0)/final.def $(RELEASE_1_0)/final.v &: $(RELEASE_1_0_RTL) FORCE
	$(RELEASE_1_0_MAKE) finish
	$(MAKE) release-1.0-check
endif

ifeq ($(filter $(FLOW),$(RELEASE_1_0) $(RELEASE_1_1)),)
$(RELEASE_1_1)/final.odb $(RELEASE_1_1)/final.def $(RELEASE_1_1)/final.v &: $(RELEASE_1_0)/final.odb $(RELEASE_1_1_RTL) FORCE
	$(RELEASE_1_1_MAKE) finish
	$(MAKE) release-1.1-check
endif

ifeq ($(filter $(FLOW),$(RELEASE_1_0) $(RELEASE_1_1) $(RELEASE_1_2)),)
$(RELEASE_1_2)/final.odb $(RELEASE_1_2)/final.def $(RELEASE_1_2)/final.v &: $(RELEASE_1_2_RTL) FORCE
	$(RELEASE_1_2_MAKE) finish
	$(MAKE) release-1.2-check
endif

ifeq ($(filter $(FLOW),$(RELEASE_1_0) $(RELEASE_1_1) $(RELEASE_1_2) $(RELEASE_1_3)),)
$(RELEASE_1_3)/final.odb $(RELEASE_1_3)/final.def $(RELEASE_1_3)/final.v &: $(RELEASE_1_2)/final.odb $(RELEASE_1_3_RTL) FORCE
	$(RELEASE_1_3_MAKE) finish
	$(MAKE) release-1.3-check
endif

# releases 1.0, 1.1, 1.2 and 1.3 as released: the files of the release commit, built from an empty build folder and
# signed off in a folder of their own, as each release run did (outside CI: one hour or so each, and they need this
# checkout's history). Sign-off there has no specification lock beside it, so its lock check is not applicable; make
# test runs that check here. Release 1.1's own checks fail on the partial-load ratio as released (56.1%), so its
# make signoff exits nonzero after sign-off: the target asks for SIGNOFF PASS and the released DEF. Release 1.2's
# make signoff must pass as a whole, own checks included, and so must release 1.3's.
RELEASE_1_0_COMMIT = a31b4965a2a422d7059e2475d1f3d1b14eb56f97
RELEASE_1_0_TREE = build/release-1.0
RELEASE_1_1_COMMIT = 981bc50
RELEASE_1_1_TREE = build/release-1.1
RELEASE_1_2_COMMIT_SHORT = e457092
RELEASE_1_2_COMMIT = e4570928794411ab570b2f047384282da34ed271
RELEASE_1_2_TREE = build/release-1.2
RELEASE_1_3_COMMIT = df96700
RELEASE_1_3_TREE = build/release-1.3

.PHONY: release-1.0 release-1.1 release-1.2 release-1.3
release-1.0:
	rm -rf $(RELEASE_1_0_TREE)
	mkdir -p $(RELEASE_1_0_TREE)/build
	git archive $(RELEASE_1_0_COMMIT) | tar -x -C $(RELEASE_1_0_TREE)
	$(MAKE) -C $(RELEASE_1_0_TREE) signoff
	echo "$(RELEASE_1_0_DEF_MD5)  $(RELEASE_1_0_TREE)/build/flow/taps5/final.def" | md5sum --check --strict

release-1.1:
	rm -rf $(RELEASE_1_1_TREE)
	mkdir -p $(RELEASE_1_1_TREE)/build
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_TREE)
	$(MAKE) -C $(RELEASE_1_1_TREE) signoff 2>&1 | tee $(RELEASE_1_1_TREE)/signoff.log
	grep -q '^SIGNOFF PASS' $(RELEASE_1_1_TREE)/signoff.log
	echo "$(RELEASE_1_1_DEF_MD5)  $(RELEASE_1_1_TREE)/build/flow/taps5/final.def" | md5sum --check --strict

release-1.2:
	rm -rf $(RELEASE_1_2_TREE)
	mkdir -p $(RELEASE_1_2_TREE)/build
	git archive $(RELEASE_1_2_COMMIT) | tar -x -C $(RELEASE_1_2_TREE)
	$(MAKE) -C $(RELEASE_1_2_TREE) signoff > $(RELEASE_1_2_TREE)/signoff.log 2>&1 || { tail -30 $(RELEASE_1_2_TREE)/signoff.log; exit 1; }
	grep -q '^SIGNOFF PASS' $(RELEASE_1_2_TREE)/signoff.log
	echo "$(RELEASE_1_2_DEF_MD5)  $(RELEASE_1_2_TREE)/build/flow/taps5/final.def" | md5sum --check --strict

release-1.3:
	rm -rf $(RELEASE_1_3_TREE)
	mkdir -p $(RELEASE_1_3_TREE)/build
	git archive $(RELEASE_1_3_COMMIT) | tar -x -C $(RELEASE_1_3_TREE)
	$(MAKE) -C $(RELEASE_1_3_TREE) signoff > $(RELEASE_1_3_TREE)/signoff.log 2>&1 || { tail -30 $(RELEASE_1_3_TREE)/signoff.log; exit 1; }
	grep -q '^SIGNOFF PASS' $(RELEASE_1_3_TREE)/signoff.log
	echo "$(RELEASE_1_3_DEF_MD5)  $(RELEASE_1_3_TREE)/build/flow/taps5/final.def" | md5sum --check --strict

.PHONY: release-1.0-layout release-1.0-check release-1.1-layout release-1.1-check
release-1.0-layout: $(RELEASE_1_0)/final.odb

release-1.0-check:
	echo "$(RELEASE_1_0_DEF_MD5)  $(RELEASE_1_0)/final.def" | md5sum --check --strict

release-1.1-layout: $(RELEASE_1_1)/final.odb

release-1.1-check:
	echo "$(RELEASE_1_1_DEF_MD5)  $(RELEASE_1_1)/final.def" | md5sum --check --strict

ifneq ($(FLOW),$(RELEASE_1_2))
$(RELEASE_1_2)/final.gds: $(RELEASE_1_2)/final.odb flow/gds.py
	$(RELEASE_1_2_MAKE) gds
endif

.PHONY: release-1.2-layout release-1.2-check
release-1.2-layout: $(RELEASE_1_2)/final.odb

release-1.2-check:
	echo "$(RELEASE_1_2_DEF_MD5)  $(RELEASE_1_2)/final.def" | md5sum --check --strict

ifneq ($(FLOW),$(RELEASE_1_3))
$(RELEASE_1_3)/final.gds: $(RELEASE_1_3)/final.odb flow/gds.py
	$(RELEASE_1_3_MAKE) gds
endif

.PHONY: release-1.3-layout release-1.3-check
release-1.3-layout: $(RELEASE_1_3)/final.odb

release-1.3-check:
	echo "$(RELEASE_1_3_DEF_MD5)  $(RELEASE_1_3)/final.def" | md5sum --check --strict

# Release 3.1's full-size layout is $(FLOW) at head, a new implementation of release 3.1's RTL with release 2.0's
# plan and steps, and later changes to the scripts must leave it byte for byte. Release 2.0's and release 3.0's
# layouts, of the RTL before release 3.1, are rebuilt and signed off at release 3.0's commit (make release-3.0).
RELEASE_FULL = build/flow/taps5
RELEASE_FULL_DEF_MD5 = 3100e52d20de2e08399efe26539b155b
RELEASE_FULL_MAKE = $(MAKE) FLOW=$(RELEASE_FULL) RTL="$(SOURCE_RTL)" ECO_START= LAYOUT_VERSION=2.0

.PHONY: release-3.1-layout release-3.1-check
release-3.1-layout:
	$(RELEASE_FULL_MAKE) finish
	$(MAKE) release-3.1-check

release-3.1-check:
	echo "$(RELEASE_FULL_DEF_MD5)  $(RELEASE_FULL)/final.def" | md5sum --check --strict

# release 3.0 as released, like releases 1.0 to 1.3 above: release 2.0's layout (both grades) and the compact one,
# signed off, each final DEF the released one
RELEASE_3_0_COMMIT = e1f5e28
RELEASE_3_0_TREE = build/release-3.0
RELEASE_2_0_DEF_MD5 = 93887ade027b449ea1fc5b26d85b19de
RELEASE_3_0_DEF_MD5 = 87fe780ef436c2619994e4c76ccc9fde
.PHONY: release-3.0
release-3.0:
	rm -rf $(RELEASE_3_0_TREE)
	mkdir -p $(RELEASE_3_0_TREE)/build
	git archive $(RELEASE_3_0_COMMIT) | tar -x -C $(RELEASE_3_0_TREE)
	$(MAKE) -C $(RELEASE_3_0_TREE) signoff > $(RELEASE_3_0_TREE)/signoff.log 2>&1 || { tail -30 $(RELEASE_3_0_TREE)/signoff.log; exit 1; }
	echo "$(RELEASE_2_0_DEF_MD5)  $(RELEASE_3_0_TREE)/build/flow/taps5/final.def" | md5sum --check --strict
	echo "$(RELEASE_3_0_DEF_MD5)  $(RELEASE_3_0_TREE)/build/flow/compact/final.def" | md5sum --check --strict

# slack that the stage holds on its extracted wires, in ps; a larger margin forces a round. Register paths read at
# most 0.5 ps better here than at sign-off on run 13, so hold keeps 6 ps for sign-off's 5 (inputs: flow/eco.tcl);
# release 1.2 holds 10 ps, so that sign-off's hold at FF stays above release 1.1's 7.7 ps
ECO_SETUP_MARGIN ?= 0
ECO_HOLD_MARGIN ?= $(if $(filter 1.0 1.1,$(LAYOUT_VERSION)),6,10)

ifeq ($(ECO_START),)
$(FLOW)/eco.inputs: $(FLOW)/route.odb FORCE
	@$(STAMP) $@ $(FLOW)/route.odb flow/eco.tcl flow/clock.tcl $(COMMON) -- ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) LAYOUT_VERSION=$(LAYOUT_VERSION)

$(FLOW)/eco.odb: $(FLOW)/eco.inputs
	ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(call layout,eco)
else ifeq ($(LAYOUT_VERSION),1.1)
# the new synthesized netlist with the released scan flops and chains, which the ECO brings into the layout
$(FLOW)/target.v: $(FLOW)/synth.v $(RELEASE_1_0)/final.v flow/eco_target.py scripts/netlist.py
	$(PYTHON) flow/eco_target.py $(FLOW)/synth.v $(RELEASE_1_0)/final.v $@

$(FLOW)/eco.inputs: $(ECO_START) $(FLOW)/target.v FORCE
	@$(STAMP) $@ $(ECO_START) $(FLOW)/target.v flow/patch.tcl flow/clock.tcl $(COMMON) -- ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) LAYOUT_VERSION=$(LAYOUT_VERSION)

$(FLOW)/eco.odb: $(FLOW)/eco.inputs
	ECO_START=$(ECO_START) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) $(call layout,patch)
else
# the metal-only ECO: the registers whose next state differs between the start layout's netlist and the new
# synthesized one, the logic between them and the nets that both netlists have, that logic synthesized onto the
# spare cells' functions, and the spares nearest to where it joins the layout (flow/spare_patch.py)
START_FLOW = $(patsubst %/,%,$(dir $(ECO_START)))
NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SPARE_LIBERTY = $(foreach vt,RVT LVT SLVT,$(NLDM)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz $(NLDM)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz \
  $(NLDM)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz $(NLDM)/asap7sc7p5t_SEQ_$(vt)_SS_nldm_220123.lib)
SPARE_GATES = NAND2x1 NOR2x1 AND2x2 OR2x2 XOR2x2 AOI22x1 AO22x1 OAI21x1 INVx2 BUFx2
SPARE_CELLS = $(SPARE_GATES:%=%_ASAP7_75t_R)
# farthest that a gate of the difference may stand from its spare, in um
SPARE_DISTANCE ?= 30
SPARE_ARGS = --old $(START_FLOW)/final.v --old-def $(START_FLOW)/final.def --new $(FLOW)/synth.v \
  $(SPARE_LIBERTY:%=--liberty %) --macro-lef $(LEF)/fakeram_256x64.lef --macro-lef $(LEF)/fakeram_256x128.lef \
  --hold scan_en=0 --hold test_mode=0 --ignore-port 'scan_out*'

$(FLOW)/spare.inputs: $(FLOW)/synth.v $(ECO_START) FORCE
	@$(STAMP) $@ $(FLOW)/synth.v $(START_FLOW)/final.v $(START_FLOW)/final.def flow/spare_patch.py scripts/netlist.py \
	  flow/spare_timing.tcl $(COMMON) $(PATCH_SYNTH_SCRIPTS) -- SPARE_CELLS="$(SPARE_CELLS)" SPARE_DISTANCE=$(SPARE_DISTANCE)

$(FLOW)/spare_edits.tcl: $(FLOW)/spare.inputs
	$(PYTHON) flow/spare_patch.py cones $(SPARE_ARGS) --out-verilog $(FLOW)/spare_difference.v \
	  --out-json $(FLOW)/spare_difference.json --out-ports $(FLOW)/spare_ports.txt > $(FLOW)/spare_cones.log 2>&1 || \
	  (tail -20 $(FLOW)/spare_cones.log; exit 1)
	ECO_START=$(ECO_START) $(call layout,spare_timing)
	$(PATCH_SYNTH) $(FLOW)/spare_difference.v $(FLOW)/spare_difference.sdc $(FLOW)/spare_mapped.v $(SPARE_CELLS) \
	  > $(FLOW)/spare_synth.log 2>&1 || (tail -20 $(FLOW)/spare_synth.log; exit 1)
	$(PYTHON) flow/spare_patch.py assign $(SPARE_ARGS) --patch $(FLOW)/spare_difference.json --mapped $(FLOW)/spare_mapped.v \
	  $(SPARE_CELLS:%=--spare-cell %) --max-distance $(SPARE_DISTANCE) --out $@ > $(FLOW)/spare_assign.log 2>&1 || \
	  (tail -20 $(FLOW)/spare_assign.log; exit 1)
	@cat $(FLOW)/spare_assign.log

$(FLOW)/eco.inputs: $(ECO_START) $(FLOW)/spare_edits.tcl FORCE
	@$(STAMP) $@ $(ECO_START) $(FLOW)/spare_edits.tcl flow/spare_eco.tcl flow/clock.tcl $(COMMON) -- LAYOUT_VERSION=$(LAYOUT_VERSION) $(PERIOD_STAMP)

$(FLOW)/eco.odb: $(FLOW)/eco.inputs
	ECO_START=$(ECO_START) $(call layout,spare_eco)
	$(PYTHON) flow/spare_wires.py $(START_FLOW)/final.def $(FLOW)/eco.def --tech-lef $(LEF)/asap7_tech_1x_201209.lef \
	  --out $(FLOW)/spare_wires.txt

# the assignment must refuse a gate that has no free spare within the distance, and the patched netlist's
# simulation must find a difference synthesized with one AND gate taken for an OR
.PHONY: spare-patch-fault
spare-patch-fault: $(FLOW)/spare_edits.tcl
	! $(PYTHON) flow/spare_patch.py assign $(SPARE_ARGS) --patch $(FLOW)/spare_difference.json --mapped $(FLOW)/spare_mapped.v \
	  $(SPARE_CELLS:%=--spare-cell %) --max-distance 1 --out $(FLOW)/spare_fault_edits.tcl > $(FLOW)/spare_fault_distance.log 2>&1
	grep -q "no free spare within 1.0 um" $(FLOW)/spare_fault_distance.log
	sed '0,/AND2x2_ASAP7_75t_R/s//OR2x2_ASAP7_75t_R/' $(FLOW)/spare_mapped.v > $(FLOW)/spare_fault_mapped.v
	! $(PYTHON) flow/spare_patch.py assign $(SPARE_ARGS) --patch $(FLOW)/spare_difference.json --mapped $(FLOW)/spare_fault_mapped.v \
	  $(SPARE_CELLS:%=--spare-cell %) --max-distance $(SPARE_DISTANCE) --out $(FLOW)/spare_fault_edits.tcl > $(FLOW)/spare_fault_function.log 2>&1
	grep -q "the patched netlist differs from the new one" $(FLOW)/spare_fault_function.log

# the worst setup path at SS and hold path at FF through the spares that the ECO took, on sign-off's parasitics,
# one corner a session
SPARE_SIGNOFF ?= build/signoff/viana_tsc
.PHONY: spare-paths
spare-paths: $(FLOW)/final.odb
	for corner in SS FF; do \
	  TIMING_CORNER=$$corner SIGNOFF_PARASITICS=$(SPARE_SIGNOFF)/parasitics SPARE_PATHS_OUT=$(FLOW)/spare_paths_$$corner.txt \
	    $(LAYOUT) flow/spare_paths.tcl > $(FLOW)/spare_paths_$$corner.log 2>&1 || { tail -20 $(FLOW)/spare_paths_$$corner.log; exit 1; }; \
	done

# a copy of the patched layout with one wire of a net that kept its pins moved by a track must be refused
.PHONY: spare-wires-fault
spare-wires-fault: $(FLOW)/eco.odb
	$(PYTHON) tests/faults/move_wire.py $(FLOW)/eco.def $(START_FLOW)/final.def $(FLOW)/eco_moved_wire.def
	! $(PYTHON) flow/spare_wires.py $(START_FLOW)/final.def $(FLOW)/eco_moved_wire.def \
	  --tech-lef $(LEF)/asap7_tech_1x_201209.lef --out $(FLOW)/spare_wires_fault.txt > $(FLOW)/spare_wires_fault.log 2>&1
	grep -q "nets whose pins did not change were routed again" $(FLOW)/spare_wires_fault.log
endif

finish: $(FLOW)/final.odb

$(FLOW)/final.inputs: $(FLOW)/eco.odb FORCE
	@$(STAMP) $@ $(FLOW)/eco.odb flow/finish.tcl flow/clock.tcl $(COMMON) -- LAYOUT_VERSION=$(LAYOUT_VERSION) $(PERIOD_STAMP)

$(FLOW)/final.odb: $(FLOW)/final.inputs
	$(call layout,finish)

# the GDS streamed from the final DEF, with the kit's cell layouts; the SRAMs stay black boxes
gds: $(FLOW)/final.gds

$(FLOW)/final.gds: $(FLOW)/final.odb flow/gds.py
	klayout -zz -r flow/gds.py -rd def_file=$(FLOW)/final.def -rd out_file=$@ > $(FLOW)/gds.log 2>&1 || (tail -20 $(FLOW)/gds.log; exit 1)

$(FLOW)/final.png: $(FLOW)/final.odb flow/picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW) PICTURE_STAGE=final openroad -no_splash -gui -exit flow/picture.tcl > $(FLOW)/final_picture.log 2>&1 || (tail -20 $(FLOW)/final_picture.log; exit 1)

# hand-off views, all in one folder: Liberty and SPEF for each corner, each corner in a session of its own,
# LEF and netlist from the slow corner's session, the constraints for each mode, and the GDS. The 1,100 MHz grade
# has its own Liberty (viana_tsc_1100_CORNER.lib) and constraints (viana_tsc_1100_MODE.sdc); the other views serve
# both grades.
VIEWS_DIR = $(FLOW)/views
VIEW_CORNERS = SS TT FF
VIEW_MODES = func shift
# release 2.0's layout serves the 1,100 MHz grade too; the compact layout is signed off at 1.0 GHz only
WITH_1100 = $(filter 2.%,$(LAYOUT_VERSION))
VIEW_LIBERTY = $(VIEW_CORNERS:%=$(VIEWS_DIR)/viana_tsc_%.lib) $(if $(WITH_1100),$(VIEW_CORNERS:%=$(VIEWS_DIR)/viana_tsc_1100_%.lib))
VIEW_SPEF = $(VIEW_CORNERS:%=$(VIEWS_DIR)/viana_tsc_%.spef)
VIEW_SDC = $(VIEW_MODES:%=$(VIEWS_DIR)/viana_tsc_%.sdc) $(if $(WITH_1100),$(VIEW_MODES:%=$(VIEWS_DIR)/viana_tsc_1100_%.sdc))
# each grade's core period in ps, which the views' sessions give the constraints, and its name in the documents
GRADE_PERIOD_PS = 1000
GRADE_1100_PERIOD_PS = 909
GRADE_NAME = 1.0 GHz
GRADE_1100_NAME = 1,100 MHz
AT_PERIOD = FLOW_BUILD=$(FLOW) FLOW_THREADS=$(PNR_THREADS) LAYOUT_VERSION=$(LAYOUT_VERSION) TSC_CORE_PERIOD_PS=$(1)

views: views-gds views-lef views-liberty views-netlist views-spef views-sdc views-sdc-check
views-gds: $(VIEWS_DIR)/viana_tsc.gds
views-lef: $(VIEWS_DIR)/viana_tsc.lef
views-liberty: $(VIEW_LIBERTY)
views-netlist: $(VIEWS_DIR)/viana_tsc.v
views-spef: $(VIEW_SPEF)
views-sdc: $(VIEW_SDC)

# the timing models' constraints drop the ports' driving cells, which name the slow library and would be
# counted into every arc
$(FLOW)/views.sdc: constraints/viana_tsc.sdc
	@mkdir -p $(dir $@)
	grep -v '^set_driving_cell' $< > $@

define view_corner
	VIEW_CORNER=$(1) VIEW_GRADE=$(2) $(call AT_PERIOD,$(3)) $(PNR) flow/views.tcl > $(FLOW)/views$(2)_$(1).log 2>&1 || (tail -20 $(FLOW)/views$(2)_$(1).log; exit 1)
	$(PYTHON) flow/log_check.py $(FLOW)/views$(2)_$(1).log
endef

$(VIEWS_DIR)/viana_tsc_SS.lib $(VIEWS_DIR)/viana_tsc_SS.spef $(VIEWS_DIR)/viana_tsc.lef $(VIEWS_DIR)/viana_tsc.v &: $(FLOW)/final.odb $(FLOW)/views.sdc flow/views.tcl
	$(call view_corner,SS,,$(GRADE_PERIOD_PS))

$(VIEWS_DIR)/viana_tsc_%.lib $(VIEWS_DIR)/viana_tsc_%.spef: $(FLOW)/final.odb $(FLOW)/views.sdc flow/views.tcl
	$(call view_corner,$*,,$(GRADE_PERIOD_PS))

$(VIEWS_DIR)/viana_tsc_1100_%.lib: $(FLOW)/final.odb $(FLOW)/views.sdc flow/views.tcl
	$(call view_corner,$*,_1100,$(GRADE_1100_PERIOD_PS))

# each mode's constraints as OpenSTA writes them, on the hand-off netlist and SS parasitics. The router is not
# used here because in shift mode it counted the port budgets from a register behind a clock gate, which OpenSTA
# sees unclocked, and every budget that counted from it was lost.
define view_sdc
	SIGNOFF_MODE=$(1) VIEW_GRADE=$(2) $(call AT_PERIOD,$(3)) $(STA) -no_splash -exit flow/views_sdc.tcl > $(FLOW)/views$(2)_$(1).log 2>&1 || (tail -20 $(FLOW)/views$(2)_$(1).log; exit 1)
	test -s $(FLOW)/views$(2)_$(1).log && ! grep -E '^(Error|Warning: .*(not found|does nothing))' $(FLOW)/views$(2)_$(1).log
endef

$(VIEWS_DIR)/viana_tsc_%.sdc: $(VIEWS_DIR)/viana_tsc.v $(VIEWS_DIR)/viana_tsc_SS.spef constraints/viana_tsc.sdc flow/views_sdc.tcl
	$(call view_sdc,$*,,$(GRADE_PERIOD_PS))

$(VIEWS_DIR)/viana_tsc_1100_%.sdc: $(VIEWS_DIR)/viana_tsc.v $(VIEWS_DIR)/viana_tsc_SS.spef constraints/viana_tsc.sdc flow/views_sdc.tcl
	$(call view_sdc,$*,_1100,$(GRADE_1100_PERIOD_PS))

# each mode's SDC read back on the hand-off netlist must time exactly as the project's constraints do, in each grade
views-sdc-check: $(VIEW_SDC) $(VIEWS_DIR)/viana_tsc.v $(VIEWS_DIR)/viana_tsc_SS.spef
	TSC_CORE_PERIOD_PS=$(GRADE_PERIOD_PS) $(PYTHON) flow/views_sdc_check.py $(FLOW) $(FLOW)/views_sdc_check --sta "$(STA)" --threads $(PNR_THREADS)
	$(if $(WITH_1100),TSC_CORE_PERIOD_PS=$(GRADE_1100_PERIOD_PS) $(PYTHON) flow/views_sdc_check.py $(FLOW) $(FLOW)/views_sdc_check_1100 --grade _1100 --sta "$(STA)" --threads $(PNR_THREADS))

$(VIEWS_DIR)/viana_tsc.gds: $(FLOW)/final.gds
	mkdir -p $(VIEWS_DIR)
	cp $< $@

# the timing models against flat timing of the hand-off netlist and SPEF, at SS and FF; outside CI
view-timing: $(VIEW_LIBERTY) $(VIEW_SPEF) $(VIEWS_DIR)/viana_tsc.v
	$(PYTHON) flow/view_timing.py $(FLOW) $(FLOW)/view_timing --corners SS FF --sta "$(STA)" --threads $(PNR_THREADS)

# scan chains of the final netlist: structure, and a shift through every chain; then the broken case must fail
scan: $(FLOW)/final.odb
	$(PYTHON) scripts/scan_shift.py $(FLOW)/final.v --out build/scan/$(notdir $(FLOW))
	$(PYTHON) scripts/scan_shift.py tests/cases/scan/broken_chain.v --out build/scan/broken; test $$? -eq 1

# the whole rebuild from synthesis to GDS and views and the project's own scan check, of release 2.0's layout and
# of release 3.0's compact one, side by side; then sign-off of each configuration in turn: the compact layout at
# 1.0 GHz, and release 2.0's layout at 1.0 GHz and at 1,100 MHz. The own checks of both layouts run one after the
# other beside the sign-offs, each configuration's and layout's log in build/logs (printed when all have ended). A
# whole sign-off of either layout takes about 20 GB at its peak, and two side by side were ended by the 48 GB
# machine's memory limit, so the sign-offs run in turn. The target fails if anything failed, or if a verdict is not
# SIGNOFF PASS (OPEN and PARTIAL exit 0). With --record, each configuration writes its own rows of runs/signoff.csv.
SIGNOFF_CONFIGS = signoff/viana_tsc_compact.toml signoff/viana_tsc.toml signoff/viana_tsc_1100.toml
SIGNOFF_LOGS = build/logs

.PHONY: signoff-layouts
signoff-layouts: views $(FLOW)/final.png scan $(RELEASE_1_3)/final.def compact

signoff:
	$(MAKE) -j3 signoff-layouts
	@mkdir -p $(SIGNOFF_LOGS); \
	{ $(MAKE) own-checks > $(SIGNOFF_LOGS)/own-checks.log 2>&1; first=$$?; \
	  $(COMPACT_MAKE) own-checks > $(SIGNOFF_LOGS)/own-checks_compact.log 2>&1; second=$$?; \
	  test $$first -eq 0 -a $$second -eq 0; } & own=$$!; \
	failed=""; \
	for config in $(SIGNOFF_CONFIGS); do \
	  name=$$(basename $$config .toml); \
	  signoff run $$config $(SIGNOFF_FLAGS) > $(SIGNOFF_LOGS)/signoff_$$name.log 2>&1 || failed="$$failed $$name"; \
	  tail -1 $(SIGNOFF_LOGS)/signoff_$$name.log | grep -q '^SIGNOFF PASS' || failed="$$failed $$name(verdict)"; \
	done; \
	wait $$own || failed="$$failed own-checks"; \
	for log in $(SIGNOFF_LOGS)/own-checks.log $(SIGNOFF_LOGS)/own-checks_compact.log $(SIGNOFF_CONFIGS:signoff/%.toml=$(SIGNOFF_LOGS)/signoff_%.log); do \
	  echo "=== $$log"; cat $$log; \
	done; \
	if [ -n "$$failed" ]; then echo "did not pass:$$failed"; exit 1; fi

# release 3.0's compact layout with its views, picture and scan check, in its own folder
.PHONY: compact compact-layout
compact:
	$(COMPACT_MAKE) views scan $(COMPACT)/final.png

compact-layout:
	$(COMPACT_MAKE) finish

# the integration notes' figures from the final layout, one document for each speed grade: timing in each mode and
# corner in a session of its own at the grade's period, then the tables, with the grade's workload power and sign-off
# report where they exist and are newer than the layout
INTEGRATION_SESSIONS = $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),timing_$(mode)_$(corner).txt))
INTEGRATION_TIMING = $(INTEGRATION_SESSIONS:%=$(FLOW)/integration/%) $(if $(WITH_1100),$(INTEGRATION_SESSIONS:%=$(FLOW)/integration_1100/%))
# the compact layout's document is doc/integration_figures_compact.rst, at 1.0 GHz only
COMPACT_LAYOUT = $(filter 3.%,$(LAYOUT_VERSION))
INTEGRATION_DOC = $(if $(COMPACT_LAYOUT),_compact)
SIGNOFF_REPORT ?= build/signoff/viana_tsc$(INTEGRATION_DOC)/report.json
SIGNOFF_REPORT_1100 ?= build/signoff/viana_tsc_1100/report.json
INTEGRATION_RUN ?=

define integration_figures
	$(PYTHON) scripts/integration_figures.py $(FLOW) --timing $(FLOW)/integration$(1) --period-ps $(2) --grade "$(3)" \
	  --limits $(4) --power $(5) --signoff-report $(6) --out doc/integration_figures$(1)$(INTEGRATION_DOC).rst $(if $(INTEGRATION_RUN),--run "$(INTEGRATION_RUN)")
endef

integration: $(INTEGRATION_TIMING) $(FLOW)/views/viana_tsc_SS.lib
	$(call integration_figures,,$(GRADE_PERIOD_PS),$(GRADE_NAME)$(if $(COMPACT_LAYOUT),$(comma) compact layout),signoff/viana_tsc$(INTEGRATION_DOC).limits.toml,$(POWER_OUT),$(SIGNOFF_REPORT))
	$(if $(WITH_1100),$(call integration_figures,_1100,$(GRADE_1100_PERIOD_PS),$(GRADE_1100_NAME),signoff/viana_tsc_1100.limits.toml,$(POWER_1100_OUT),$(SIGNOFF_REPORT_1100)))

define integration_session
	@mkdir -p $(FLOW)/integration$(2)
	SIGNOFF_MODE=$(firstword $(subst _, ,$(1))) TIMING_CORNER=$(lastword $(subst _, ,$(1))) INTEGRATION_GRADE=$(2) $(call AT_PERIOD,$(3)) $(PNR) flow/integration.tcl \
	  > $(FLOW)/integration$(2)/$(1).log 2>&1 || (tail -20 $(FLOW)/integration$(2)/$(1).log; exit 1)
	$(PYTHON) flow/log_check.py $(FLOW)/integration$(2)/$(1).log
endef

$(FLOW)/integration/timing_%.txt: $(FLOW)/final.odb flow/integration.tcl constraints/viana_tsc.sdc
	$(call integration_session,$*,,$(GRADE_PERIOD_PS))

$(FLOW)/integration_1100/timing_%.txt: $(FLOW)/final.odb flow/integration.tcl constraints/viana_tsc.sdc
	$(call integration_session,$*,_1100,$(GRADE_1100_PERIOD_PS))

# the README's small copy of the final picture (the compact layout's with a suffix, as for every picture below)
layout-picture: $(FLOW)/final.png
	convert $(FLOW)/final.png -resize 400x -colors 64 PNG8:doc/images/layout$(INTEGRATION_DOC).png

# the global router's congestion over the routed layout, for the run records
.PHONY: congestion-picture
$(FLOW)/congestion.png: $(FLOW)/route.odb flow/congestion_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW) openroad -no_splash -gui -exit flow/congestion_picture.tcl > $(FLOW)/congestion_picture.log 2>&1 || (tail -20 $(FLOW)/congestion_picture.log; exit 1)

congestion-picture: $(FLOW)/congestion.png
	convert $(FLOW)/congestion.png -resize 400x -colors 64 PNG8:doc/images/congestion$(INTEGRATION_DOC).png

# the plan's picture of release 1.3's ECO: the rerouted nets over the cells around the spares that it took
.PHONY: eco-picture
eco-picture: $(FLOW)/final.odb flow/eco_picture.tcl
	QT_QPA_PLATFORM=offscreen FLOW_BUILD=$(FLOW) openroad -no_splash -gui -exit flow/eco_picture.tcl > $(FLOW)/eco_picture.log 2>&1 || (tail -20 $(FLOW)/eco_picture.log; exit 1)
	convert $(FLOW)/eco.png -resize 500x -colors 64 PNG8:doc/images/spare_eco.png

# the plan's picture of the final placement, each cell coloured by its unit
placement-picture: $(FLOW)/final.odb flow/unit_picture.py
	$(PYTHON) flow/unit_picture.py $(FLOW)/final.def doc/images/placement$(INTEGRATION_DOC).png

# the endpoints of each timing exception on the final layout, in both modes, grouped by unit and pin
exception-endpoints: $(FLOW)/final.odb flow/exception_endpoints.tcl
	for mode in func shift; do \
	  SIGNOFF_MODE=$$mode $(LAYOUT) flow/exception_endpoints.tcl > $(FLOW)/exception_endpoints_$$mode.log 2>&1 || \
	    { tail -20 $(FLOW)/exception_endpoints_$$mode.log; exit 1; }; \
	  cat $(FLOW)/exception_endpoints_$$mode.txt; \
	done

# sign-off's five worst setup paths at SS and hold paths at FF in each mode, against the flow's timer on the
# same layout, with the flow's own extraction and with sign-off's parasitics read for each corner
CORRELATE_SIGNOFF ?= build/signoff/viana_tsc
CORRELATION = $(FLOW)/correlation

correlation: $(FLOW)/final.odb
	$(PYTHON) scripts/timing_correlation.py endpoints --signoff $(CORRELATE_SIGNOFF) --out $(CORRELATION)
	for mode in func shift; do for source in flow $(abspath $(CORRELATE_SIGNOFF))/parasitics; do \
	  SIGNOFF_MODE=$$mode CORRELATE_OUT=$(CORRELATION) CORRELATE_PARASITICS=$$source $(LAYOUT) flow/correlate.tcl \
	    > $(CORRELATION)/$$mode.$$(basename $$source).log 2>&1 || { tail -20 $(CORRELATION)/$$mode.$$(basename $$source).log; exit 1; }; \
	done; done
	$(PYTHON) scripts/timing_correlation.py table --signoff $(CORRELATE_SIGNOFF) --out $(CORRELATION)

# the parent's floorplan keeps the LEF of releases 1.1 to 1.3, so release 2.0's must equal release 1.3's byte for
# byte. The compact layout's LEF is new: its pins keep release 2.0's names, directions, layers, edges and order, and
# the report states the footprint and the pins' moves.
.PHONY: lef-check
ifeq ($(filter 3.%,$(LAYOUT_VERSION)),)
lef-check: $(VIEWS_DIR)/viana_tsc.lef $(RELEASE_1_3)/final.def
	$(RELEASE_1_3_MAKE) views-lef
	cmp $(RELEASE_1_3)/views/viana_tsc.lef $(VIEWS_DIR)/viana_tsc.lef
else
lef-check: $(VIEWS_DIR)/viana_tsc.lef
	$(RELEASE_FULL_MAKE) views-lef
	$(PYTHON) scripts/lef_compare.py $(RELEASE_FULL)/views/viana_tsc.lef $(VIEWS_DIR)/viana_tsc.lef --out $(FLOW)/lef_compare.txt
	@cat $(FLOW)/lef_compare.txt
endif

# the targets that sign-off does not measure, on the final layout (power on its extracted TT parasitics)
# Every check runs even after another fails, and the target fails at the end if any did, naming them.
own-checks: $(FLOW)/final.odb $(FLOW)/views/viana_tsc_TT.lib
	@failed=""; \
	$(MAKE) reset-x || failed="$$failed reset-x"; \
	$(MAKE) reset-assertion RESET_NETLIST=$(FLOW)/final.v || failed="$$failed reset-assertion"; \
	$(MAKE) vtmix VT_DESIGN=$(FLOW)/final.def || failed="$$failed vtmix"; \
	$(MAKE) clockgating GATING_DESIGN=$(FLOW)/final.v || failed="$$failed clockgating"; \
	$(MAKE) utilization UTILIZATION_DEF=$(FLOORPLAN_FLOW)/floorplan.def || failed="$$failed utilization"; \
	$(MAKE) power POWER_DEF=$(FLOW)/final.def POWER_SPEF=$(FLOW)/views/viana_tsc_TT.spef POWER_FLAGS=--breakdown || failed="$$failed power"; \
	$(MAKE) power-breakdown POWER_DEF=$(FLOW)/final.def || failed="$$failed power-breakdown"; \
	$(MAKE) isolation POWER_DEF=$(FLOW)/final.def || failed="$$failed isolation"; \
	$(if $(WITH_1100),$(MAKE) power $(POWER_1100) POWER_DEF=$(FLOW)/final.def POWER_SPEF=$(FLOW)/views/viana_tsc_TT.spef POWER_FLAGS=--breakdown || failed="$$failed power-1100"; \
	$(MAKE) power-breakdown $(POWER_1100) POWER_DEF=$(FLOW)/final.def || failed="$$failed power-breakdown-1100"; \
	$(MAKE) isolation $(POWER_1100) POWER_DEF=$(FLOW)/final.def || failed="$$failed isolation-1100";) \
	$(MAKE) lef-check || failed="$$failed lef-check"; \
	if [ -n "$$failed" ]; then echo "OWN CHECKS FAILED:$$failed"; exit 1; fi; \
	echo "OWN CHECKS PASSED"

clean:
	rm -rf $(FLOW)
