# the measurements that sign-off does not make, on the netlists of $(FLOW)
POWER_NETLIST ?= $(FLOW)/synth.v
POWER_DEF ?=
POWER_SPEF ?=
POWER_OUT ?= build/power/$(notdir $(FLOW))
POWER_THREADS ?= 4
POWER_FLAGS ?=
# the speed grade's core period for the bench runs and the constraints; empty is the requirements' 1.0 ns
POWER_PERIOD_NS ?=
POWER_BENCH_OUT ?= build/power/bench
# the 1,100 MHz grade's measurement, beside the 1.0 GHz one: make power $(POWER_1100) ...
POWER_1100_OUT = build/power/$(notdir $(FLOW))_1100
POWER_1100 = POWER_PERIOD_NS=0.909 POWER_OUT=$(POWER_1100_OUT) POWER_BENCH_OUT=build/power/bench_1100
POWER_TIMER ?= openroad
POWER_SIMULATED = $(if $(POWER_DEF),$(POWER_OUT)/placed.v,$(POWER_NETLIST))
VT_DESIGN ?= $(FLOW)/placed.def
GATING_DESIGN ?= $(FLOW)/synth.v
UTILIZATION_DEF ?= $(FLOW)/floorplan.def
# the floorplan's fill that the plan states: 53% of the frozen core, 62.5% of the compact one
UTILIZATION_TARGET ?= $(if $(filter 3.%,$(LAYOUT_VERSION)),62.5,53)
UTILIZATION_TOLERANCE ?= 1
RESET_NETLIST ?= $(FLOW)/synth.v
SCRIPT_CASES = tests/cases/scripts
AREA_CASE = $(SCRIPT_CASES)/area_breakdown

.PHONY: power power-breakdown isolation vtmix clockgating utilization reset-assertion script-cases grade-design

# the 1,100 MHz grade's design description must be design.json with the core clock at 0.909 ns
GRADE_1100_NS = 0.909
grade-design:
	$(PYTHON) scripts/grade_design.py $(GRADE_1100_NS) designs/viana_tsc_1100.json --check

# bench runs on the RTL, replayed on the netlist; the partial-load trace stays for the isolation check;
# parasitics extracted when POWER_SPEF names them, else estimated from the DEF's placement
power:
	$(PYTHON) scripts/power_ratio.py $(if $(POWER_DEF),--def $(POWER_DEF),--netlist $(POWER_NETLIST)) $(if $(POWER_SPEF),--spef $(POWER_SPEF)) \
	  --sdc constraints/viana_tsc.sdc --rtl $(RTL) --bench-out $(POWER_BENCH_OUT) --out $(POWER_OUT) \
	  --threads $(POWER_THREADS) --openroad $(POWER_TIMER) --keep partial_load $(if $(POWER_PERIOD_NS),--period-ns $(POWER_PERIOD_NS)) $(POWER_FLAGS)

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

# a copy of the small LEF against it: the copy's name, the exit code, and two parts of the output, the first
# from its first line
LEF_CASE = $(SCRIPT_CASES)/lef_compare/viana_tsc.lef
LEF_CASES = build/lef_compare
comma = ,
define lef_case
	$(PYTHON) scripts/lef_compare.py $(LEF_CASE) $(LEF_CASES)/$(1).lef --out $(LEF_CASES)/$(1).txt > $(LEF_CASES)/$(1).log 2>&1; \
	  status=$$?; sed -n '1s/^/$(1): /p' $(LEF_CASES)/$(1).log; test $$status -eq $(2)
	head -1 $(LEF_CASES)/$(1).log | grep -qF '$(3)'
	grep -qF '$(4)' $(LEF_CASES)/$(1).log
endef

# each check must fail on its own bad case with exit code 1; 2 would mean that it could not run
script-cases:
	$(PYTHON) scripts/slack_classes.py $(SCRIPT_CASES)/slack_classes; test $$? -eq 2
	sed 's/"period_ns": $(GRADE_1100_NS)/"period_ns": 0.91/' designs/viana_tsc_1100.json > build/grade_design_fault.json
	$(PYTHON) scripts/grade_design.py $(GRADE_1100_NS) build/grade_design_fault.json --check; test $$? -eq 1
	$(PYTHON) scripts/vt_mix.py $(SCRIPT_CASES)/vt_mix_slvt.v; test $$? -eq 1
	$(PYTHON) scripts/clock_gating.py $(SCRIPT_CASES)/clock_gating_ungated.v; test $$? -eq 1
	$(PYTHON) scripts/utilization.py $(SCRIPT_CASES)/utilization_sparse.def --target $(UTILIZATION_TARGET); test $$? -eq 1
	$(PYTHON) scripts/operand_isolation.py $(SCRIPT_CASES)/isolation_toggles.vcd; test $$? -eq 1
	$(PYTHON) scripts/reset_assertion.py $(SCRIPT_CASES)/reset_async.v; test $$? -eq 1
	$(PYTHON) scripts/through_spacing.py $(SCRIPT_CASES)/through_spacing_neighbours.def --min-nets 2 > build/through_spacing_case.log; \
	  status=$$?; cat build/through_spacing_case.log; test $$status -eq 1
	grep -q "^FAIL through spacing: 5 pairs" build/through_spacing_case.log
	$(PYTHON) scripts/area_breakdown.py $(AREA_CASE)/layout.def --plan $(AREA_CASE)/floorplan.json > build/area_case.log
	sed 's/ INVx2_ASAP7_75t_R / INVx2_ASAP7_75t_UNKNOWN /' $(AREA_CASE)/layout.def > build/area_case_master.def
	$(PYTHON) scripts/area_breakdown.py build/area_case_master.def --plan $(AREA_CASE)/floorplan.json > build/area_case.log; \
	  status=$$?; cat build/area_case.log; test $$status -eq 2
	grep -q "INVx2_ASAP7_75t_UNKNOWN, which is in no LEF given" build/area_case.log
	sed '/^END DESIGN/d' $(AREA_CASE)/layout.def > build/area_case_cut.def
	$(PYTHON) scripts/area_breakdown.py build/area_case_cut.def --plan $(AREA_CASE)/floorplan.json > build/area_case.log; \
	  status=$$?; cat build/area_case.log; test $$status -eq 2
	grep -q "no END DESIGN" build/area_case.log
	sed '/^SPECIALNETS/,/^END SPECIALNETS/d' $(AREA_CASE)/layout.def > build/area_case_section.def
	$(PYTHON) scripts/area_breakdown.py build/area_case_section.def --plan $(AREA_CASE)/floorplan.json > build/area_case.log; \
	  status=$$?; cat build/area_case.log; test $$status -eq 2
	grep -q "no SPECIALNETS section" build/area_case.log
	$(PYTHON) scripts/power_ratio.py --netlist $(SCRIPT_CASES)/power_ratio/netlist.v --top power_case \
	  --sdc $(SCRIPT_CASES)/power_ratio/power_case.sdc --traces $(SCRIPT_CASES)/power_ratio \
	  --window-from 0 --window-to end --out build/power/cases --openroad $(POWER_TIMER); test $$? -eq 1
	rm -rf $(LEF_CASES)
	mkdir -p $(LEF_CASES)
	cp $(LEF_CASE) $(LEF_CASES)/same.lef
	$(PYTHON) tests/faults/edit_lef.py $(LEF_CASE) $(LEF_CASES)/compact.lef --scale 0.9
	$(PYTHON) tests/faults/edit_lef.py $(LEF_CASE) $(LEF_CASES)/moved_edge.lef --move-pin 'scan_out[0]' west
	$(PYTHON) tests/faults/edit_lef.py $(LEF_CASE) $(LEF_CASES)/swapped.lef --scale 0.9 --swap 'dsp_sample_o[0]' 'dsp_sample_o[1]'
	$(PYTHON) tests/faults/edit_lef.py $(LEF_CASE) $(LEF_CASES)/direction.lef --direction adc_valid_i OUTPUT
	sed '/PIN clk$$/,/END clk$$/s/USE SIGNAL/USE CLOCK/' $(LEF_CASE) > $(LEF_CASES)/use.lef
	sed '/PIN test_mode$$/,/END test_mode$$/s/LAYER M5/LAYER M6/' $(LEF_CASE) > $(LEF_CASES)/layer.lef
	sed 's/test_mode$$/test_mode_i/' $(LEF_CASE) > $(LEF_CASES)/renamed.lef
	head -n 57 $(LEF_CASE) > $(LEF_CASES)/truncated.lef
	sed '/SIZE/d' $(LEF_CASE) > $(LEF_CASES)/no_size.lef
	sed '/PIN clk$$/,/END clk$$/{/RECT/d}' $(LEF_CASE) > $(LEF_CASES)/no_shape.lef
	sed '/PIN clk$$/a\    ANTENNAGATEAREA 0.02 ;' $(LEF_CASE) > $(LEF_CASES)/antenna.lef
	$(call lef_case,same,0,PASS lef compare: 16 pins,; footprint the same$(comma) no pin moved)
	$(call lef_case,compact,0,PASS lef compare: 16 pins,; footprint differs$(comma) 14 pins moved along their edge)
	$(call lef_case,moved_edge,1,FAIL lef compare: 1 difference,edge of scan_out[0]: south -> west)
	$(call lef_case,swapped,1,FAIL lef compare: 1 difference,order on east: dsp_sample_o[1] before dsp_sample_o[0])
	$(call lef_case,direction,1,FAIL lef compare: 1 difference,direction of adc_valid_i: INPUT -> OUTPUT)
	$(call lef_case,use,1,FAIL lef compare: 1 difference,use of clk: SIGNAL -> CLOCK)
	$(call lef_case,layer,1,FAIL lef compare: 1 difference,layers of test_mode: M5 -> M6)
	$(call lef_case,renamed,1,FAIL lef compare: 2 differences,pin only in new: test_mode_i)
	$(call lef_case,truncated,2,ERROR lef compare,ends inside PORT of PIN dsp_sample_o[0])
	$(call lef_case,no_size,2,ERROR lef compare,MACRO viana_tsc has no SIZE)
	$(call lef_case,no_shape,2,ERROR lef compare,PIN clk has no PORT shape)
	$(call lef_case,antenna,2,ERROR lef compare,the statement ANTENNAGATEAREA is not read in PIN clk)

# release 1.2's GDS against this layout's, layer by layer: no base layer may differ
GDS_BEFORE ?= $(RELEASE_1_2)/final.gds
GDS_AFTER ?= $(FLOW)/final.gds
GDS_CASES = build/gds_layers
GDS_MOVED_CELL ?= spare_g000_and2_0

.PHONY: gds-layers gds-layers-fault
gds-layers: $(GDS_BEFORE) $(GDS_AFTER)
	$(PYTHON) scripts/gds_layers.py $(GDS_BEFORE) $(GDS_AFTER)

# copies of GDS_BEFORE: a byte copy must pass with no layer listed, one with a box added on M5 must pass with M5
# alone, and one with a spare cell moved by a site must fail on its base layers
gds-layers-fault: $(GDS_BEFORE)
	rm -rf $(GDS_CASES)
	mkdir -p $(GDS_CASES)
	cp $(GDS_BEFORE) $(GDS_CASES)/copy.gds
	$(PYTHON) scripts/gds_layers.py $(GDS_BEFORE) $(GDS_CASES)/copy.gds > $(GDS_CASES)/copy.log; \
	  status=$$?; cat $(GDS_CASES)/copy.log; test $$status -eq 0
	grep -qx "PASS gds layers: no layer differs" $(GDS_CASES)/copy.log
	$(PYTHON) tests/faults/edit_gds.py $(GDS_BEFORE) $(GDS_CASES)/metal.gds --add 50/0 --box 100,100,100.024,102
	$(PYTHON) scripts/gds_layers.py $(GDS_BEFORE) $(GDS_CASES)/metal.gds > $(GDS_CASES)/metal.log; \
	  status=$$?; cat $(GDS_CASES)/metal.log; test $$status -eq 0
	grep -qx "PASS gds layers: 1 metal or via layer differs (M5 drawing), no base layer" $(GDS_CASES)/metal.log
	$(PYTHON) tests/faults/edit_gds.py $(GDS_BEFORE) $(GDS_CASES)/moved.gds --move $(GDS_MOVED_CELL) --sites 1
	$(PYTHON) scripts/gds_layers.py $(GDS_BEFORE) $(GDS_CASES)/moved.gds > $(GDS_CASES)/moved.log; \
	  status=$$?; cat $(GDS_CASES)/moved.log; test $$status -eq 1
	grep -q "^FAIL gds layers: .*Gate drawing" $(GDS_CASES)/moved.log

# the through bus's rule on a routed layout: pairs of a through-bus net and another net closer than the rule's spacing
THROUGH_DEF ?= $(FLOW)/final.def
THROUGH_MAX_PAIRS ?= 0
THROUGH_FLAGS ?=
THROUGH_FAULT_DEF ?= $(RELEASE_1_2)/final.def
THROUGH_CASES = build/through_spacing

.PHONY: through-spacing through-spacing-fault
through-spacing:
	$(PYTHON) scripts/through_spacing.py $(THROUGH_DEF) --max-pairs $(THROUGH_MAX_PAIRS) $(THROUGH_FLAGS)

# with supply nets and taper wires left out, release 1.2's layout must pass with no pair, and a copy with one
# through-bus wire on M4 moved to the track beside a signal net's wire must fail
through-spacing-fault: $(THROUGH_FAULT_DEF)
	rm -rf $(THROUGH_CASES)
	mkdir -p $(THROUGH_CASES)
	$(PYTHON) scripts/through_spacing.py $(THROUGH_FAULT_DEF) --skip-power --skip-taper > $(THROUGH_CASES)/layout.log; \
	  status=$$?; cat $(THROUGH_CASES)/layout.log; test $$status -eq 0
	$(PYTHON) tests/faults/through_neighbour.py $(THROUGH_FAULT_DEF) $(THROUGH_CASES)/moved.def
	$(PYTHON) scripts/through_spacing.py $(THROUGH_CASES)/moved.def --skip-power --skip-taper > $(THROUGH_CASES)/moved.log; \
	  status=$$?; cat $(THROUGH_CASES)/moved.log; test $$status -eq 1
	grep -q "^FAIL through spacing: [1-9]" $(THROUGH_CASES)/moved.log

# a layout's die by part, cell kind and unit, the supply grid's share of the tracks, global route's demand per
# layer with its hot spots, and the smallest outline that these support; the router's grid is read from a copy of
# the global-route database in AREA_OUT, so the layout's folder is only read
AREA_FLOW ?= $(FLOW)
AREA_OUT ?= build/area/$(notdir $(AREA_FLOW))
AREA_THREADS ?= 4
AREA_FLAGS ?= --target-area 21413.3
AREA_INPUTS = $(AREA_FLOW)/final.def --plan $(AREA_FLOW)/floorplan.json --lef $(LEF)/asap7_tech_1x_201209.lef \
  $(addprefix --lef ,$(CELL_LEFS))

.PHONY: area-breakdown area-breakdown-fault
area-breakdown:
	mkdir -p $(AREA_OUT)
	cp $(AREA_FLOW)/global_route.odb $(AREA_OUT)/global_route.odb
	FLOW_BUILD=$(AREA_OUT) FLOW_THREADS=$(AREA_THREADS) $(PNR) flow/congestion.tcl > $(AREA_OUT)/congestion.log 2>&1 \
	  || (tail -20 $(AREA_OUT)/congestion.log; exit 1)
	$(PYTHON) flow/log_check.py $(AREA_OUT)/congestion.log
	$(PYTHON) scripts/area_breakdown.py $(AREA_INPUTS) --route-log $(AREA_FLOW)/route.log \
	  --gcells $(AREA_OUT)/congestion.tsv --congestion-report $(AREA_FLOW)/route_congestion.rpt \
	  --out $(AREA_OUT)/breakdown.rst $(AREA_FLAGS)

# the layout's final DEF cut short inside its components, and a copy with one master renamed, must not be read
area-breakdown-fault:
	mkdir -p $(AREA_OUT)
	head -c $$(( $$(stat -c %s $(AREA_FLOW)/final.def) / 3 )) $(AREA_FLOW)/final.def > $(AREA_OUT)/truncated.def
	$(PYTHON) scripts/area_breakdown.py $(subst $(AREA_FLOW)/final.def,$(AREA_OUT)/truncated.def,$(AREA_INPUTS)) \
	  > $(AREA_OUT)/truncated.log; status=$$?; cat $(AREA_OUT)/truncated.log; test $$status -eq 2
	grep -q "^area_breakdown: .*no END DESIGN" $(AREA_OUT)/truncated.log
	sed '0,/ INVx1_ASAP7_75t_R /s// INVx1_ASAP7_75t_UNKNOWN /' $(AREA_FLOW)/final.def > $(AREA_OUT)/unknown_master.def
	$(PYTHON) scripts/area_breakdown.py $(subst $(AREA_FLOW)/final.def,$(AREA_OUT)/unknown_master.def,$(AREA_INPUTS)) \
	  > $(AREA_OUT)/unknown_master.log; status=$$?; cat $(AREA_OUT)/unknown_master.log; test $$status -eq 2
	grep -q "^area_breakdown: .*INVx1_ASAP7_75t_UNKNOWN, which is in no LEF given" $(AREA_OUT)/unknown_master.log
