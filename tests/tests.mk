# four-state reset simulation: no control output unknown after reset, and its planted fault
KIT_MODELS = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
SIM_MODELS = -v $(KIT_MODELS)/asap7sc7p5t_SEQ_RVT_TT_220101.v \
             -v $(KIT_MODELS)/asap7sc7p5t_AO_RVT_TT_201020.v \
             -v $(KIT_MODELS)/asap7sc7p5t_INVBUF_RVT_TT_201020.v
SIM_SOURCES = rtl/*.sv sim/fakeram_256x64.v sim/fakeram_256x128.v
TEST_BUILD = build/tests

.PHONY: reset-x reset-x-fault
reset-x:
	mkdir -p $(TEST_BUILD)
	$(SIM) $(SIM_TOP) reset_x_tb $(SIM_SOURCES) $(SIM_MODELS) tests/reset_x_tb.sv > $(TEST_BUILD)/reset_x.log 2>&1 || (tail -20 $(TEST_BUILD)/reset_x.log; exit 1)
	grep -q "RESET-X PASS" $(TEST_BUILD)/reset_x.log

# the same simulation on a copy whose trim registers lose their reset must fail
reset-x-fault:
	rm -rf $(TEST_BUILD)/reset_x_fault
	mkdir -p $(TEST_BUILD)/reset_x_fault
	cp -r rtl sim tests $(TEST_BUILD)/reset_x_fault/
	patch -s -p1 -d $(TEST_BUILD)/reset_x_fault < tests/faults/trim_reset_lost.patch
	cd $(TEST_BUILD)/reset_x_fault && ! $(SIM) $(SIM_TOP) reset_x_tb $(SIM_SOURCES) $(SIM_MODELS) tests/reset_x_tb.sv > reset_x.log 2>&1
	grep -q "adc_trim_o unknown" $(TEST_BUILD)/reset_x_fault/reset_x.log

BENCH_SOURCES = tb/tsc_bench_pkg.sv tb/viana_tsc_tb.sv

BENCH_RUN = $(BENCH_SIM) $(SIM_TOP) viana_tsc_tb $(SIM_SOURCES) $(SIM_MODELS) $(BENCH_SOURCES) +period_ns=1
GRADE_1100_BENCH_RUN = $(BENCH_SIM) $(SIM_TOP) viana_tsc_tb $(SIM_SOURCES) $(SIM_MODELS) $(BENCH_SOURCES) +period_ns=$(GRADE_1100_NS)

# the RTL assertions in bench runs: the unchanged RTL passes each run, and each copy with a planted fault
# that changes no port must fail its run on the assertion's message. A fourth argument replaces the 1.0 GHz run.
# The parameter write hold is taken away in the 1,100 MHz grade's mode_and_loads run, because only there does a
# write of the override sweep land on an add or trim edge (at 1.0 GHz the nearest lands on the load edge).
define assertion_fault
	rm -rf $(TEST_BUILD)/$(1)
	mkdir -p $(TEST_BUILD)/$(1)
	cp -r rtl sim tb tests $(TEST_BUILD)/$(1)/
	patch -s -p1 -d $(TEST_BUILD)/$(1) < tests/faults/$(1).patch
	cd $(TEST_BUILD)/$(1) && ! $(or $(4),$(BENCH_RUN)) +test=$(2) > bench.log 2>&1
	grep -q "$(3)" $(TEST_BUILD)/$(1)/bench.log
endef

.PHONY: assertion-faults
assertion-faults: param-write-edges
	mkdir -p $(TEST_BUILD)
	$(BENCH_RUN) +test=idle > $(TEST_BUILD)/bench_idle.log 2>&1 || (tail -20 $(TEST_BUILD)/bench_idle.log; exit 1)
	$(BENCH_RUN) +test=config > $(TEST_BUILD)/bench_config.log 2>&1 || (tail -20 $(TEST_BUILD)/bench_config.log; exit 1)
	$(call assertion_fault,estimator_request_stuck,idle,estimator clock requested with estimation paused)
	$(call assertion_fault,estimator_gate_held,idle,estimator gate open with estimation paused)
	$(call assertion_fault,history_request_invalid,config,history read requested for op 5)
	$(BENCH_RUN) +test=partial_load > $(TEST_BUILD)/bench_partial_load.log 2>&1 || (tail -20 $(TEST_BUILD)/bench_partial_load.log; exit 1)
	$(call assertion_fault,estimator_open_between_visits,partial_load,estimator clock requested between visits)
	$(call assertion_fault,estimator_hold_between_visits,partial_load,estimator gate hold not running down between visits)
	$(GRADE_1100_BENCH_RUN) +test=mode_and_loads > $(TEST_BUILD)/bench_mode_and_loads_1100.log 2>&1 || (tail -20 $(TEST_BUILD)/bench_mode_and_loads_1100.log; exit 1)
	$(call assertion_fault,param_write_hold_lost,mode_and_loads,parameter write to channel .* at the add or trim edge,$(GRADE_1100_BENCH_RUN))

# parameter writes on an update's add and trim edges: the directed case aims one write at each edge and passes on
# rtl/ at 1.0 ns and at the 1,100 MHz grade's period. At both periods the copy with the hold taken away must fail on
# the assertion once for each edge, and a run aimed five cycles late must fail on its missed edges.
PARAM_EDGES_RUN = $(BENCH_SIM) $(SIM_TOP) param_write_edges_tb $(SIM_SOURCES) $(SIM_MODELS) tests/param_write_edges_tb.sv
PARAM_EDGES_BUILD = $(TEST_BUILD)/param_write_edges

define param_edges
	$(PARAM_EDGES_RUN) +period_ns=$(1) > $(PARAM_EDGES_BUILD)/rtl_$(1).log 2>&1 || (tail -20 $(PARAM_EDGES_BUILD)/rtl_$(1).log; exit 1)
	grep -qx "PARAM-WRITE-EDGES PASS" $(PARAM_EDGES_BUILD)/rtl_$(1).log
	grep "^edges hit" $(PARAM_EDGES_BUILD)/rtl_$(1).log
	cd $(PARAM_EDGES_BUILD)/param_write_hold_lost && ! $(PARAM_EDGES_RUN) +period_ns=$(1) > fault_$(1).log 2>&1
	grep "^edges hit at .*: add edge in cycle .*, trim edge in cycle" $(PARAM_EDGES_BUILD)/param_write_hold_lost/fault_$(1).log
	test $$(grep -c "parameter write to channel 7 at the add or trim edge" $(PARAM_EDGES_BUILD)/param_write_hold_lost/fault_$(1).log) -eq 2
	! $(PARAM_EDGES_RUN) +period_ns=$(1) +aim_late=5 > $(PARAM_EDGES_BUILD)/late_$(1).log 2>&1
	grep -qx "edges hit at .*: add edge missed, trim edge missed" $(PARAM_EDGES_BUILD)/late_$(1).log
endef

.PHONY: param-write-edges
param-write-edges:
	rm -rf $(PARAM_EDGES_BUILD)
	mkdir -p $(PARAM_EDGES_BUILD)/param_write_hold_lost
	cp -r rtl sim tests $(PARAM_EDGES_BUILD)/param_write_hold_lost/
	patch -s -p1 -d $(PARAM_EDGES_BUILD)/param_write_hold_lost < tests/faults/param_write_hold_lost.patch
	$(call param_edges,1.0)
	$(call param_edges,$(GRADE_1100_NS))

# a STEP write whose last word is taken from 48 ns before to 16 ns after rst_n falls, in steps of 250 ps, each
# in its own core reset of 200 config cycles: every outcome must be one that the interface document allows, at
# 1.0 ns and at the 1,100 MHz grade's period. The copy whose register file misses the core reset must fail on
# STEP after the reset, and a sweep that starts inside the window must fail on its span.
RESET_WINDOW_RUN = $(BENCH_SIM) $(SIM_TOP) reset_window_write_tb $(SIM_SOURCES) $(SIM_MODELS) tests/reset_window_write_tb.sv
RESET_WINDOW_BUILD = $(TEST_BUILD)/reset_window_write

define reset_window
	$(RESET_WINDOW_RUN) +period_ns=$(1) > $(RESET_WINDOW_BUILD)/rtl_$(1).log 2>&1 || (tail -20 $(RESET_WINDOW_BUILD)/rtl_$(1).log; exit 1)
	grep -qx "RESET-WINDOW-WRITE PASS" $(RESET_WINDOW_BUILD)/rtl_$(1).log
	grep -E "^(window|responses held)" $(RESET_WINDOW_BUILD)/rtl_$(1).log
	cd $(RESET_WINDOW_BUILD)/register_reset_lost && ! $(RESET_WINDOW_RUN) +period_ns=$(1) +step_ps=1000 > fault_$(1).log 2>&1
	grep -q "STEP holds neither its reset value nor the written value after the reset" $(RESET_WINDOW_BUILD)/register_reset_lost/fault_$(1).log
endef

.PHONY: reset-window-write
reset-window-write:
	rm -rf $(RESET_WINDOW_BUILD)
	mkdir -p $(RESET_WINDOW_BUILD)/register_reset_lost
	cp -r rtl sim tests $(RESET_WINDOW_BUILD)/register_reset_lost/
	patch -s -p1 -d $(RESET_WINDOW_BUILD)/register_reset_lost < tests/faults/register_reset_lost.patch
	$(call reset_window,1.0)
	$(call reset_window,$(GRADE_1100_NS))
	! $(RESET_WINDOW_RUN) +period_ns=1.0 +first_ps=0 +last_ps=4000 +step_ps=1000 > $(RESET_WINDOW_BUILD)/narrow.log 2>&1
	grep -q "first offset answered ABORTED, so the sweep starts inside the window" $(RESET_WINDOW_BUILD)/narrow.log

# configuration requests while the sample stream stops (parameter writes and MODE writes that change half_rate,
# with adc_valid_i low from a visit's last word or the word before) and a config reset that falls while the core may
# still take the command words: both cases pass on rtl/ at every TAPS value, at 1.0 ns and at the 1,100 MHz grade's
# period. The copy whose register file no longer holds a write in a cycle that sees a visit end must fail on a write
# that takes effect on a visit end's word.
CONFIG_REQUESTS_BUILD = $(TEST_BUILD)/config_requests
STREAM_GAP_RUN = $(BENCH_SIM) $(SIM_TOP) stream_gap_requests_tb $(SIM_SOURCES) $(SIM_MODELS) tests/stream_gap_requests_tb.sv
CONFIG_RESET_RUN = $(BENCH_SIM) $(SIM_TOP) config_reset_command_tb $(SIM_SOURCES) $(SIM_MODELS) tests/config_reset_command_tb.sv

define config_requests
	$(STREAM_GAP_RUN) -DBENCH_TAPS=$(2) +period_ns=$(1) > $(CONFIG_REQUESTS_BUILD)/stream_gap_$(2)_$(1).log 2>&1 || (tail -20 $(CONFIG_REQUESTS_BUILD)/stream_gap_$(2)_$(1).log; exit 1)
	grep -qx "STREAM-GAP-REQUESTS PASS" $(CONFIG_REQUESTS_BUILD)/stream_gap_$(2)_$(1).log
	grep -E "^(core period|longest response|resume sweep)" $(CONFIG_REQUESTS_BUILD)/stream_gap_$(2)_$(1).log
	$(CONFIG_RESET_RUN) -DBENCH_TAPS=$(2) +period_ns=$(1) > $(CONFIG_REQUESTS_BUILD)/config_reset_$(2)_$(1).log 2>&1 || (tail -20 $(CONFIG_REQUESTS_BUILD)/config_reset_$(2)_$(1).log; exit 1)
	grep -qx "CONFIG-RESET-COMMAND PASS" $(CONFIG_REQUESTS_BUILD)/config_reset_$(2)_$(1).log
	grep -E "^(core period|second config reset)" $(CONFIG_REQUESTS_BUILD)/config_reset_$(2)_$(1).log
endef

define write_hold_fault
	cd $(CONFIG_REQUESTS_BUILD)/write_visit_end_hold_lost && ! $(STREAM_GAP_RUN) +period_ns=$(1) > stream_gap_$(1).log 2>&1
	grep -m 1 "the write takes effect on word .*, the change word of the visit that ends on word" $(CONFIG_REQUESTS_BUILD)/write_visit_end_hold_lost/stream_gap_$(1).log
endef

.PHONY: config-requests config-requests-3.0
config-requests:
	rm -rf $(CONFIG_REQUESTS_BUILD)
	mkdir -p $(CONFIG_REQUESTS_BUILD)/write_visit_end_hold_lost
	$(call config_requests,1.0,3)
	$(call config_requests,1.0,5)
	$(call config_requests,1.0,7)
	$(call config_requests,$(GRADE_1100_NS),3)
	$(call config_requests,$(GRADE_1100_NS),5)
	$(call config_requests,$(GRADE_1100_NS),7)
	cp -r rtl sim tests $(CONFIG_REQUESTS_BUILD)/write_visit_end_hold_lost/
	patch -s -p1 -d $(CONFIG_REQUESTS_BUILD)/write_visit_end_hold_lost < tests/faults/write_visit_end_hold_lost.patch
	$(call write_hold_fault,1.0)
	$(call write_hold_fault,$(GRADE_1100_NS))
	@echo "CONFIG-REQUESTS PASS"

# the same cases on release 3.0's RTL (rtl/ with release 3.1's changes taken back) must fail on each of the three
# faults: no response within the bound to the eight parameter writes, to the two ID reads after a config reset and
# to the four MODE writes with the stream held low from word m or m-1, and B taken as op 0 at address 0, which the
# RTL's own assertion reports
CONFIG_REQUESTS_3_0 = $(TEST_BUILD)/config_requests_3.0

define config_requests_3_0
	cd $(CONFIG_REQUESTS_3_0) && ! $(STREAM_GAP_RUN) -DBENCH_TAPS=$(2) +period_ns=$(1) > stream_gap_$(2)_$(1).log 2>&1
	test $$(grep -c "^ERROR.* 3 write, valid low from word m\(-1\)\?: no response within" $(CONFIG_REQUESTS_3_0)/stream_gap_$(2)_$(1).log) -eq 8
	test $$(grep -c "^ERROR.*, then a config reset and a REG_READ of ID: no response within" $(CONFIG_REQUESTS_3_0)/stream_gap_$(2)_$(1).log) -eq 2
	test $$(grep -c "^ERROR.*MODE write of half_rate [01], valid low from word m\(-1\)\?: no response within" $(CONFIG_REQUESTS_3_0)/stream_gap_$(2)_$(1).log) -eq 4
	cd $(CONFIG_REQUESTS_3_0) && ! $(CONFIG_RESET_RUN) -DBENCH_TAPS=$(2) +period_ns=$(1) > config_reset_$(2)_$(1).log 2>&1
	grep -q "history read requested for op 0 at address 000" $(CONFIG_REQUESTS_3_0)/config_reset_$(2)_$(1).log
	grep -q "the core took op 0 at address 000, which no request sent" $(CONFIG_REQUESTS_3_0)/config_reset_$(2)_$(1).log
	grep -E "^(STREAM-GAP-REQUESTS|CONFIG-RESET-COMMAND) FAIL" $(CONFIG_REQUESTS_3_0)/stream_gap_$(2)_$(1).log $(CONFIG_REQUESTS_3_0)/config_reset_$(2)_$(1).log
endef

config-requests-3.0:
	rm -rf $(CONFIG_REQUESTS_3_0)
	mkdir -p $(CONFIG_REQUESTS_3_0)
	cp -r rtl sim tests $(CONFIG_REQUESTS_3_0)/
	patch -R -s -p1 -d $(CONFIG_REQUESTS_3_0) < releases/rtl-3.1.patch
	$(call config_requests_3_0,1.0,3)
	$(call config_requests_3_0,1.0,5)
	$(call config_requests_3_0,1.0,7)
	$(call config_requests_3_0,$(GRADE_1100_NS),3)
	$(call config_requests_3_0,$(GRADE_1100_NS),5)
	$(call config_requests_3_0,$(GRADE_1100_NS),7)
	@echo "CONFIG-REQUESTS-3.0 FAIL on each fault, as required"

# the bench at three and seven taps, on cases that the model writes for each into the build folder;
# outside make test, and failing when any run fails. Each run's plusargs come from design.json with their spaces
# as colons, and a run that names a case folder gets the build folder's copy of it.
TAPS_BUILD = build/bench_taps
BENCH_RUNS = $(shell $(PYTHON) -c 'import json; print(" ".join(arg.replace(" ", ":") for arg in json.load(open("design.json"))["bench"]["plusargs"]))')

.PHONY: bench-taps bench-taps3 bench-taps7 bench-taps7-fault
bench-taps:
	$(MAKE) -k bench-taps3 bench-taps7 bench-taps7-fault

bench-taps3 bench-taps7: bench-taps%:
	rm -rf $(TAPS_BUILD)/taps$*
	mkdir -p $(TAPS_BUILD)/taps$*
	$(PYTHON) model/gen_cases.py --taps $* --out $(TAPS_BUILD)/taps$*/cases > $(TAPS_BUILD)/taps$*/cases.log 2>&1 || (cat $(TAPS_BUILD)/taps$*/cases.log; exit 1)
	@test -n "$(BENCH_RUNS)" || (echo "no bench runs read from design.json"; exit 1)
	@failed=0; \
	for run in $(BENCH_RUNS); do \
	  args=$$(echo "$$run" | tr ':' ' ' | sed 's|+cases=tests/cases|+cases=$(TAPS_BUILD)/taps$*/cases|'); \
	  case "$$args" in *+cases=*) ;; *) args="$$args +cases=$(TAPS_BUILD)/taps$*/cases" ;; esac; \
	  test=$$(echo "$$run" | sed 's|^+test=||; s|:+cases=tests/cases/|+|'); \
	  log=$(TAPS_BUILD)/taps$*/$$test.log; \
	  /usr/bin/time -f "%U %S" -o $$log.cpu $(BENCH_SIM) $(SIM_TOP) viana_tsc_tb -DBENCH_TAPS=$* $(SIM_SOURCES) $(SIM_MODELS) \
	    $(BENCH_SOURCES) $$args +period_ns=1.0 > $$log 2>&1; \
	  status=$$?; \
	  if [ $$status -eq 0 ] && grep -qx "BENCH PASS" $$log && ! grep -q "BENCH FAIL" $$log; then result=pass; \
	  else result=FAIL; failed=1; fi; \
	  cpu=$$(awk 'END { printf "%.1f", $$1 + $$2 }' $$log.cpu); \
	  latency=$$(sed -n 's/^FIGURE latency_cycles //p' $$log); \
	  printf "TAPS %s  %-15s %-4s  exit %d  cpu %6s s  %s\n" $* $$test $$result $$status "$$cpu" \
	    "$${latency:+latency $$latency}" | tee -a $(TAPS_BUILD)/taps$*/summary.txt; \
	done; \
	exit $$failed

# the full-load run at seven taps on a copy whose second sum stage drops a part must fail on the corrected words
bench-taps7-fault:
	rm -rf $(TAPS_BUILD)/fault
	mkdir -p $(TAPS_BUILD)/fault
	cp -r rtl sim tb $(TAPS_BUILD)/fault/
	patch -s -p1 -d $(TAPS_BUILD)/fault < tests/faults/seven_tap_sum.patch
	$(PYTHON) model/gen_cases.py --taps 7 --only full_load --out $(TAPS_BUILD)/fault/cases > $(TAPS_BUILD)/fault/cases.log 2>&1 || (cat $(TAPS_BUILD)/fault/cases.log; exit 1)
	cd $(TAPS_BUILD)/fault && ! $(BENCH_SIM) $(SIM_TOP) viana_tsc_tb -DBENCH_TAPS=7 $(SIM_SOURCES) $(SIM_MODELS) $(BENCH_SOURCES) \
	  +test=full_load +cases=cases +period_ns=1.0 > full_load.log 2>&1
	grep -q "full_load cycle .* expected valid" $(TAPS_BUILD)/fault/full_load.log
	@echo "TAPS 7  full_load on the planted sum fault: failed as it must" | tee $(TAPS_BUILD)/fault/summary.txt

# the LMS update unit against the specification's update and trim rules, and release 1.0's unit, which must fail it
LMS_STEP_BENCH = rtl/tsc_clock_gate.sv $(SIM_MODELS) tests/lms_step_tb.sv

.PHONY: lms-step lms-step-fault
lms-step:
	mkdir -p $(TEST_BUILD)
	$(SIM) $(SIM_TOP) lms_step_tb rtl/tsc_lms.sv $(LMS_STEP_BENCH) $(LMS_STEP_ARGS) > $(TEST_BUILD)/lms_step.log 2>&1 || (tail -20 $(TEST_BUILD)/lms_step.log; exit 1)
	grep -q "LMS-STEP PASS" $(TEST_BUILD)/lms_step.log

lms-step-fault:
	rm -rf $(TEST_BUILD)/lms_step_fault
	mkdir -p $(TEST_BUILD)/lms_step_fault
	patch -R -s -o - rtl/tsc_lms.sv eco/lms_rounding.patch > $(TEST_BUILD)/lms_step_fault/tsc_lms.sv
	! $(SIM) $(SIM_TOP) lms_step_tb $(TEST_BUILD)/lms_step_fault/tsc_lms.sv $(LMS_STEP_BENCH) > $(TEST_BUILD)/lms_step_fault/lms_step.log 2>&1
	grep -q "LMS-STEP FAIL" $(TEST_BUILD)/lms_step_fault/lms_step.log

# a trim step down with back at least hi + 2 passes DELAY max(D - back * 256, 0); release 1.2's unit (release 1.3's
# change taken back on a copy) keeps the fraction there and must fail
.PHONY: lms-step-back-fault
lms-step-back-fault:
	rm -rf $(TEST_BUILD)/lms_step_back_fault
	mkdir -p $(TEST_BUILD)/lms_step_back_fault
	patch -R -s -o - rtl/tsc_lms.sv releases/rtl-1.3.patch > $(TEST_BUILD)/lms_step_back_fault/tsc_lms.sv
	! $(SIM) $(SIM_TOP) lms_step_tb $(TEST_BUILD)/lms_step_back_fault/tsc_lms.sv $(LMS_STEP_BENCH) +back_above_hi > $(TEST_BUILD)/lms_step_back_fault/lms_step.log 2>&1
	grep -q "LMS-STEP FAIL" $(TEST_BUILD)/lms_step_back_fault/lms_step.log

# the LMS rounding of release 1.1: the rounding case passes on rtl/, and release 1.0's RTL (the ECO patch
# reversed on a copy) must fail it on channel 1's settled OFFSET, which R >> mu leaves 0.45 LSB low
.PHONY: lms-rounding
lms-rounding:
	mkdir -p $(TEST_BUILD)
	$(BENCH_RUN) +test=rounding > $(TEST_BUILD)/rounding.log 2>&1 || (tail -20 $(TEST_BUILD)/rounding.log; exit 1)
	grep -qx "BENCH PASS" $(TEST_BUILD)/rounding.log
	rm -rf $(TEST_BUILD)/rounding
	mkdir -p $(TEST_BUILD)/rounding
	cp -r rtl sim tb tests $(TEST_BUILD)/rounding/
	patch -R -s -p1 -d $(TEST_BUILD)/rounding < eco/lms_rounding.patch
	cd $(TEST_BUILD)/rounding && ! $(BENCH_RUN) +test=rounding > bench.log 2>&1
	grep -q "case rounding: register 016 is .*, true value .* within" $(TEST_BUILD)/rounding/bench.log

# the model's trim case with back at least hi + 2 passes on rtl/, and release 1.2's RTL (release 1.3's change taken
# back on a copy) must fail it on channel 0's final DELAY, where a step down from back - 1 kept the fraction 0x4D
.PHONY: trim-back
trim-back:
	mkdir -p $(TEST_BUILD)
	$(BENCH_RUN) +test=trim_step +cases=tests/cases/trim_back > $(TEST_BUILD)/trim_back.log 2>&1 || (tail -20 $(TEST_BUILD)/trim_back.log; exit 1)
	grep -qx "BENCH PASS" $(TEST_BUILD)/trim_back.log
	rm -rf $(TEST_BUILD)/trim_back_fault
	mkdir -p $(TEST_BUILD)/trim_back_fault
	cp -r rtl sim tb tests $(TEST_BUILD)/trim_back_fault/
	patch -R -s -p1 -d $(TEST_BUILD)/trim_back_fault < releases/rtl-1.3.patch
	cd $(TEST_BUILD)/trim_back_fault && ! $(BENCH_RUN) +test=trim_step +cases=tests/cases/trim_back > bench.log 2>&1
	grep -q "case trim_step final: register 010 reads 0000004d, expected 00000000" $(TEST_BUILD)/trim_back_fault/bench.log

# the lane array's clock in the idle run, counted by a module bound into the RTL, and a copy whose root gate's
# enable is stuck open (sign-off's surviving mutant 11 of release 1.3), which must fail on the count
LANES_CLOCK_RUN = $(BENCH_SIM) $(SIM_TOP) viana_tsc_tb $(SIM_SOURCES) $(SIM_MODELS) $(BENCH_SOURCES) tests/lanes_clock_idle.sv \
  +period_ns=1 +test=idle

.PHONY: lanes-clock-idle
lanes-clock-idle:
	mkdir -p $(TEST_BUILD)
	$(LANES_CLOCK_RUN) > $(TEST_BUILD)/lanes_clock_idle.log 2>&1 || (tail -20 $(TEST_BUILD)/lanes_clock_idle.log; exit 1)
	grep -qx "BENCH PASS" $(TEST_BUILD)/lanes_clock_idle.log
	rm -rf $(TEST_BUILD)/lanes_enable_stuck
	mkdir -p $(TEST_BUILD)/lanes_enable_stuck
	cp -r rtl sim tb tests $(TEST_BUILD)/lanes_enable_stuck/
	patch -s -p1 -d $(TEST_BUILD)/lanes_enable_stuck < tests/faults/lanes_enable_stuck.patch
	cd $(TEST_BUILD)/lanes_enable_stuck && ! $(LANES_CLOCK_RUN) > bench.log 2>&1
	grep -q "lane array clock running in idle" $(TEST_BUILD)/lanes_enable_stuck/bench.log

