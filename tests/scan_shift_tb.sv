`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int MOST = 4096;

  logic clk = 1'b1;
  logic cfg_clk = 1'b1;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  logic [CHAINS-1:0] pattern [MOST];
  logic [CHAINS-1:0] expect_word [MOST];
  logic [CHAINS-1:0] check [MOST];
  int wrong [CHAINS];
  int compared [CHAINS];
  int cycles;

  // both clocks at the 100 MHz shift rate, in phase, rising at 10 ns and every 10 ns after; no chain
  // crosses from one to the other
  always #5 clk = ~clk;
  always #5 cfg_clk = ~cfg_clk;

  viana_tsc dut (
    .clk(clk),
    .rst_n(1'b1),
    .adc_sample_i('0),
    .adc_ref_i('0),
    .adc_valid_i(1'b0),
    .adc_ref_sel_o(),
    .adc_trim_o(),
    .dsp_sample_o(),
    .dsp_valid_o(),
    .cfg_clk(cfg_clk),
    .cfg_rst_n(1'b1),
    .cfg_in_data_i('0),
    .cfg_in_valid_i(1'b0),
    .cfg_in_last_i(1'b0),
    .cfg_in_ready_o(),
    .cfg_out_data_o(),
    .cfg_out_valid_o(),
    .cfg_out_last_o(),
    .cfg_out_ready_i(1'b0),
    .dac_in_data_i('0),
    .dac_in_valid_i(1'b0),
    .dac_out_data_o(),
    .dac_out_valid_o(),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // a new bit goes in just after each rising edge; scan_out is read just before the next one
  initial begin
    if (!$value$plusargs("cycles=%d", cycles) || cycles > MOST) begin
      $display("scan_shift_tb: give +cycles=N, at most %0d", MOST);
      $fatal(1);
    end
    $readmemh("pattern.hex", pattern, 0, cycles - 1);
    $readmemh("expect.hex", expect_word, 0, cycles - 1);
    $readmemh("check.hex", check, 0, cycles - 1);
    for (int k = 0; k < CHAINS; k++) begin
      wrong[k] = 0;
      compared[k] = 0;
    end
    #1;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      scan_in = pattern[cycle];
      #8;
      for (int k = 0; k < CHAINS; k++) begin
        if (check[cycle][k]) begin
          compared[k]++;
          if (scan_out[k] !== expect_word[cycle][k])
            wrong[k]++;
        end
      end
      #2;
    end
    for (int k = 0; k < CHAINS; k++)
      $display("chain %0d: %0d of %0d bits wrong", k, wrong[k], compared[k]);
    $display("SHIFT DONE");
    $finish;
  end

endmodule
