`timescale 1ns/1ps

module reset_x_tb;

  logic clk = 1'b0;
  logic cfg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic cfg_rst_n = 1'b0;

  logic [95:0] adc_sample_i = '0;
  logic [11:0] adc_ref_i = '0;
  logic adc_valid_i = 1'b0;
  logic [2:0] adc_ref_sel_o;
  logic [47:0] adc_trim_o;
  logic [111:0] dsp_sample_o;
  logic dsp_valid_o;
  logic [31:0] cfg_in_data_i = '0;
  logic cfg_in_valid_i = 1'b0;
  logic cfg_in_last_i = 1'b0;
  logic cfg_in_ready_o;
  logic [31:0] cfg_out_data_o;
  logic cfg_out_valid_o;
  logic cfg_out_last_o;
  logic cfg_out_ready_i = 1'b0;
  logic [255:0] dac_in_data_i = '0;
  logic dac_in_valid_i = 1'b0;
  logic [255:0] dac_out_data_o;
  logic dac_out_valid_o;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  int errors = 0;

  always #0.5 clk = ~clk;
  always #2.0 cfg_clk = ~cfg_clk;

  viana_tsc dut (.*);

  // control outputs: each must be known once its domain's reset has acted
  task automatic check(string when);
    if ($isunknown(dsp_valid_o)) begin
      $error("%s: dsp_valid_o unknown", when);
      errors++;
    end
    if ($isunknown(dsp_sample_o)) begin
      $error("%s: dsp_sample_o unknown", when);
      errors++;
    end
    if ($isunknown(adc_ref_sel_o)) begin
      $error("%s: adc_ref_sel_o unknown", when);
      errors++;
    end
    if ($isunknown(adc_trim_o)) begin
      $error("%s: adc_trim_o unknown", when);
      errors++;
    end
    if ($isunknown(cfg_in_ready_o)) begin
      $error("%s: cfg_in_ready_o unknown", when);
      errors++;
    end
    if ($isunknown(cfg_out_valid_o)) begin
      $error("%s: cfg_out_valid_o unknown", when);
      errors++;
    end
    if ($isunknown(cfg_out_last_o)) begin
      $error("%s: cfg_out_last_o unknown", when);
      errors++;
    end
    if ($isunknown(dac_out_valid_o)) begin
      $error("%s: dac_out_valid_o unknown", when);
      errors++;
    end
    if ($isunknown(scan_out)) begin
      $error("%s: scan_out unknown", when);
      errors++;
    end
  endtask

  initial begin
    // both resets from time zero, the core's in idle
    repeat (12) @(posedge cfg_clk);
    check("in reset");

    @(negedge clk);
    rst_n = 1'b1;
    @(negedge cfg_clk);
    cfg_rst_n = 1'b1;
    repeat (8) @(posedge clk);
    check("after release");

    // through the history clear, still idle
    repeat (300) @(posedge clk);
    check("after the history clear");

    // core reset alone while idle
    @(negedge clk);
    rst_n = 1'b0;
    repeat (4) @(posedge clk);
    check("in the second core reset");
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    check("after the second core reset");

    if (errors == 0) begin
      $display("RESET-X PASS");
    end else begin
      $display("RESET-X FAIL (%0d unknown outputs)", errors);
    end
    $finish;
  end

endmodule
