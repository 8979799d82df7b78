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
