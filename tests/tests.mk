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
	$(SIM) --top reset_x_tb $(SIM_SOURCES) $(SIM_MODELS) tests/reset_x_tb.sv > $(TEST_BUILD)/reset_x.log 2>&1 || (tail -20 $(TEST_BUILD)/reset_x.log; exit 1)
	grep -q "RESET-X PASS" $(TEST_BUILD)/reset_x.log

# the same simulation on a copy whose trim registers lose their reset must fail
reset-x-fault:
	rm -rf $(TEST_BUILD)/reset_x_fault
	mkdir -p $(TEST_BUILD)/reset_x_fault
	cp -r rtl sim tests $(TEST_BUILD)/reset_x_fault/
	patch -s -p1 -d $(TEST_BUILD)/reset_x_fault < tests/faults/trim_reset_lost.patch
	cd $(TEST_BUILD)/reset_x_fault && ! $(SIM) --top reset_x_tb $(SIM_SOURCES) $(SIM_MODELS) tests/reset_x_tb.sv > reset_x.log 2>&1
	grep -q "adc_trim_o unknown" $(TEST_BUILD)/reset_x_fault/reset_x.log

# the RTL assertions in bench runs: the unchanged RTL passes two runs, and each copy with a planted fault
# that changes no port must fail its run on the assertion's message
BENCH_SOURCES = tb/tsc_bench_pkg.sv tb/viana_tsc_tb.sv
BENCH_SIM = $(SIM) --top viana_tsc_tb $(SIM_SOURCES) $(SIM_MODELS) $(BENCH_SOURCES) +period_ns=1

define assertion_fault
	rm -rf $(TEST_BUILD)/$(1)
	mkdir -p $(TEST_BUILD)/$(1)
	cp -r rtl sim tb tests $(TEST_BUILD)/$(1)/
	patch -s -p1 -d $(TEST_BUILD)/$(1) < tests/faults/$(1).patch
	cd $(TEST_BUILD)/$(1) && ! $(BENCH_SIM) +test=$(2) > bench.log 2>&1
	grep -q "$(3)" $(TEST_BUILD)/$(1)/bench.log
endef

.PHONY: assertion-faults
assertion-faults:
	mkdir -p $(TEST_BUILD)
	$(BENCH_SIM) +test=idle > $(TEST_BUILD)/bench_idle.log 2>&1 || (tail -20 $(TEST_BUILD)/bench_idle.log; exit 1)
	$(BENCH_SIM) +test=config > $(TEST_BUILD)/bench_config.log 2>&1 || (tail -20 $(TEST_BUILD)/bench_config.log; exit 1)
	$(call assertion_fault,estimator_request_stuck,idle,estimator clock requested with estimation paused)
	$(call assertion_fault,estimator_gate_held,idle,estimator gate open with estimation paused)
	$(call assertion_fault,history_request_invalid,config,history read requested for op 5)
