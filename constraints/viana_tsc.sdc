# times in ps, loads in fF
set mode func
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
}
if {$mode ni {func shift}} {
  error "viana_tsc.sdc: unknown mode $mode"
}
set shift [expr {$mode eq "shift"}]

# clocks: the core clock's functional period is the speed grade's, 1000 ps unless TSC_CORE_PERIOD_PS gives another
# (909 for the 1,100 MHz grade)
set func_core_period 1000
if {[info exists ::env(TSC_CORE_PERIOD_PS)]} {
  set func_core_period $::env(TSC_CORE_PERIOD_PS)
}
if {![string is double -strict $func_core_period] || $func_core_period <= 0} {
  error "viana_tsc.sdc: TSC_CORE_PERIOD_PS is not a period in ps: $func_core_period"
}
if {$shift} {
  set core_period 10000
  set config_period 10000
} else {
  set core_period $func_core_period
  set config_period 4000
}
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name cfg_clk -period $config_period [get_ports cfg_clk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# test controls
# scan_en and test_mode are static in each mode: 0 in functional operation, 1 while the chains shift
set_case_analysis $shift [get_ports {scan_en test_mode}]

# drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [get_ports {clk cfg_clk}]
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
set_load 4 [all_outputs]
set_load 10 [get_ports {dac_out_data_o* dac_out_valid_o}]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set macro_cells [get_lib_cells {*/fakeram_256x64 */fakeram_256x128}]
set_timing_derate -early 0.90 -cell_delay $macro_cells
set_timing_derate -late 1.10 -cell_delay $macro_cells

# port budgets against the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set config [at_mean_arrival cfg_clk]
if {$shift} {
  set budget [dict create adc 3000 dsp 3000 cfg 3000 dac 3000 test 3000]
} else {
  set budget [dict create adc 400 dsp 450 cfg 2000 dac 500 test 500]
}

# clk: west edge, ADC
set adc_inputs [get_ports {adc_sample_i* adc_ref_i* adc_valid_i}]
set adc_outputs [get_ports {adc_ref_sel_o* adc_trim_o*}]
set_input_delay {*}$core -max [dict get $budget adc] $adc_inputs
set_input_delay {*}$core -min 0 $adc_inputs
set_output_delay {*}$core -max [dict get $budget adc] $adc_outputs
set_output_delay {*}$core -min 0 $adc_outputs

# clk: east edge, DSP
set dsp_outputs [get_ports {dsp_sample_o* dsp_valid_o}]
set_output_delay {*}$core -max [dict get $budget dsp] $dsp_outputs
set_output_delay {*}$core -min 0 $dsp_outputs

# clk: north and south edges, through bus
set dac_inputs [get_ports {dac_in_data_i* dac_in_valid_i}]
set dac_outputs [get_ports {dac_out_data_o* dac_out_valid_o}]
set_input_delay {*}$core -max [dict get $budget dac] $dac_inputs
set_input_delay {*}$core -min 0 $dac_inputs
set_output_delay {*}$core -max [dict get $budget dac] $dac_outputs
set_output_delay {*}$core -min 0 $dac_outputs

# cfg_clk: east edge, config stream
set cfg_inputs [get_ports {cfg_in_data_i* cfg_in_valid_i cfg_in_last_i cfg_out_ready_i}]
set cfg_outputs [get_ports {cfg_in_ready_o cfg_out_data_o* cfg_out_valid_o cfg_out_last_o}]
set_input_delay {*}$config -max [dict get $budget cfg] $cfg_inputs
set_input_delay {*}$config -min 0 $cfg_inputs
set_output_delay {*}$config -max [dict get $budget cfg] $cfg_outputs
set_output_delay {*}$config -min 0 $cfg_outputs

# resets, each in its own domain
set_input_delay {*}$core -max [dict get $budget test] [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$config -max [dict get $budget test] [get_ports cfg_rst_n]
set_input_delay {*}$config -min 0 [get_ports cfg_rst_n]

# scan: chains 0 to 14 on clk, chain 15 on cfg_clk
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14]}]
set_input_delay {*}$core -max [dict get $budget test] $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max [dict get $budget test] $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$config -max [dict get $budget test] [get_ports {scan_in[15]}]
set_input_delay {*}$config -min 0 [get_ports {scan_in[15]}]
set_output_delay {*}$config -max [dict get $budget test] [get_ports {scan_out[15]}]
set_output_delay {*}$config -min 0 [get_ports {scan_out[15]}]

# scan enable and test mode reach both domains
set test_inputs [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [dict get $budget test] $test_inputs
set_input_delay {*}$core -min 0 $test_inputs
set_input_delay {*}$config -max [dict get $budget test] -add_delay $test_inputs
set_input_delay {*}$config -min 0 -add_delay $test_inputs

# crossings
# clk and cfg_clk are asynchronous. The config side holds the command words from its request until its next
# header, and a config reset leaves them, so they are stable while the core sees the request, which falls at least
# two cfg_clk cycles before the next header. The core holds the response words from its acknowledge until the
# request falls, and a core reset that changes them while they are taken turns the response into ABORTED. Data and
# request therefore need only arrive within one core period, ahead of the two-stage synchronizer.
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks clk] -to [get_clocks cfg_clk]
# hold has no meaning between asynchronous clocks; the bound above keeps the setup side
set_false_path -hold -from [get_clocks clk] -to [get_clocks cfg_clk]
# the same bound from the config side to the core
set_max_delay $func_core_period -ignore_clock_latency -from [get_clocks cfg_clk] -to [get_clocks clk]
# hold has no meaning between asynchronous clocks; the bound above keeps the setup side
set_false_path -hold -from [get_clocks cfg_clk] -to [get_clocks clk]

# asynchronous resets
# in functional mode rst_n reaches only its synchronizer's first stage, which is bounded to one core period from the
# pin, whatever the clock tree adds. In shift mode test_mode bypasses the synchronizers and the pin drives every
# register's reset directly, so the bound there is the scan clock's period.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_n]
# cfg_rst_n also forces the config stream's ready and valid low with no register between, so its bound is one
# config period, which leaves the stream's output budget
set_max_delay $config_period -ignore_clock_latency -from [get_ports cfg_rst_n]
# the pins are asynchronous and both edges are synchronized, so no hold check applies to them
set_false_path -hold -from [get_ports {rst_n cfg_rst_n}]
