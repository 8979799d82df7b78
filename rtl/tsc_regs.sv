module tsc_regs #(
  parameter int TAPS = 5
) (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         request,
  input  logic [3:0]   request_op,
  input  logic [11:0]  request_address,
  input  logic [127:0] request_data,
  output logic         respond,
  output logic [7:0]   respond_status,
  output logic [127:0] respond_data,
  output logic         half_rate,
  output logic         lane_run,
  output logic         est_run,
  output logic [7:0]   freeze,
  output logic [3:0]   visit_log2_len,
  output logic [7:0]   visit_settle,
  output logic [2:0]   visit_duty,
  output logic         sequence_restart,
  output logic [4:0]   mu_skew,
  output logic [4:0]   mu_gain,
  output logic [4:0]   mu_offset,
  output logic [7:0]   trim_lo,
  output logic [7:0]   trim_hi,
  output logic [7:0]   trim_back,
  output logic [3:0]   trim_latency,
  output logic [7:0]   trim_limit_clear,
  input  logic [7:0]   trim_limit,
  output logic         param_write,
  output logic [2:0]   param_channel,
  output logic [1:0]   param_field,
  output logic [15:0]  param_wdata,
  input  logic [15:0]  param_rdata,
  input  logic         update_busy,
  input  logic         visit_end,
  input  logic         loader_busy,
  output logic         mode_reload,
  output logic         mode_target,
  input  logic         mode_switch,
  output logic [2:0]   sum_channel,
  output logic [1:0]   sum_field,
  input  logic [31:0]  sum_data,
  input  logic         update_valid,
  input  logic         clearing,
  input  logic [7:0]   window_full,
  output logic         hist_request,
  output logic [9:0]   hist_address,
  input  logic         hist_done,
  input  logic [63:0]  hist_data,
  output logic         coef_request,
  output logic         coef_write,
  output logic [7:0]   coef_address,
  output logic [127:0] coef_wdata,
  input  logic         coef_done,
  input  logic [127:0] coef_rdata
);

  // step exponents after reset
  localparam logic [4:0] MU_SKEW_RESET = 5'd19;
  localparam logic [4:0] MU_GAIN_RESET = 5'd16;
  localparam logic [4:0] MU_OFFSET_RESET = 5'd12;

  localparam logic [3:0] REG_WRITE = 4'd1;
  localparam logic [3:0] REG_READ = 4'd2;
  localparam logic [3:0] COEF_WRITE = 4'd3;
  localparam logic [3:0] COEF_READ = 4'd4;

  localparam logic [7:0] OK = 8'd0;
  localparam logic [7:0] BAD_ADDR = 8'd3;
  localparam logic [7:0] REFUSED = 8'd4;
  localparam logic [7:0] BAD_VALUE = 8'd5;

  logic adc_stop;
  logic control_clk;
  logic executing;
  logic register_clk;
  logic visits_clk;
  logic [31:0] visits;

  logic writing;
  logic reading;
  logic coef_op;
  logic hist_op;
  logic [4:0] offset_address;
  logic global_register;
  logic parameter_register;
  logic sum_register;
  logic address_valid;
  logic address_writable;
  logic value_valid;
  logic refused;
  logic [7:0] check_status;
  logic ready;
  logic [31:0] register_data;
  logic mode_change;
  logic reloading;

  // request decode; the command words stay held until the response
  assign writing = request_op == REG_WRITE;
  assign reading = request_op == REG_READ;
  assign coef_op = request_op == COEF_WRITE | request_op == COEF_READ;
  assign hist_op = ~writing & ~reading & ~coef_op;

  assign global_register = request_address <= 12'h008;
  assign parameter_register = request_address[11:5] == 7'h00 & request_address[4] | request_address[11:5] == 7'h01 & ~request_address[4];
  assign offset_address = request_address[4:0] - 5'h10;
  assign sum_register = request_address[11:5] == 7'h02 & request_address[1:0] != 2'd3;

  assign param_channel = offset_address[4:2];
  assign param_field = offset_address[1:0];
  assign param_wdata = request_data[15:0];
  assign sum_channel = request_address[4:2];
  assign sum_field = request_address[1:0];

  always_comb begin
    if (coef_op) begin
      address_valid = request_address[11:8] == 4'd0;
      address_writable = 1'b1;
    end else if (hist_op) begin
      address_valid = request_address[11:10] == 2'd0;
      address_writable = 1'b1;
    end else begin
      address_valid = global_register | parameter_register | sum_register;
      address_writable = parameter_register | request_address inside {12'h001, 12'h002, 12'h003, 12'h004, 12'h005, 12'h007};
    end
  end

  assign value_valid = ~(writing & request_address == 12'h003) | (request_data[3:0] >= 4'd8 & request_data[3:0] <= 4'd12);
  assign refused = writing & parameter_register & est_run & freeze[param_channel] == 1'b0;

  // address, then value, then refusal
  always_comb begin
    if (!address_valid | (writing & ~address_writable)) begin
      check_status = BAD_ADDR;
    end else if (!value_valid) begin
      check_status = BAD_VALUE;
    end else if (refused) begin
      check_status = REFUSED;
    end else begin
      check_status = OK;
    end
  end

  // a write of a channel parameter waits for the loader, for a visit end in progress and for a cycle
  // that sees a visit end, whose word it would otherwise share; reads of the shared parameter and sum
  // selects wait while the update pipeline holds them
  assign mode_change = writing & request_address == 12'h001 & request_data[0] != half_rate;
  assign mode_target = request_data[0];
  assign mode_reload = executing & check_status == OK & mode_change & ~reloading & ~update_busy & ~visit_end & ~loader_busy;

  // a change of rate reloads every lane first, and answers on the word that switches mode and taps
  always_comb begin
    ready = 1'b1;
    if (check_status == OK) begin
      if (mode_change) begin
        ready = mode_switch;
      end else if (writing & parameter_register) begin
        ready = ~update_busy & ~visit_end & ~loader_busy;
      end else if (reading & (parameter_register | sum_register)) begin
        ready = ~update_busy;
      end else if (coef_op) begin
        ready = coef_done;
      end else if (hist_op) begin
        ready = hist_done;
      end
    end
  end

  assign respond = executing & ready;
  assign respond_status = check_status;

  always_comb begin
    register_data = '0;
    case (request_address)
      12'h000: register_data = {24'h7A5C00, 8'(TAPS)};
      12'h001: register_data = {30'd0, adc_stop, half_rate};
      12'h002: register_data = {16'd0, freeze, 7'd0, est_run};
      12'h003: register_data = {13'd0, visit_duty, visit_settle, 4'd0, visit_log2_len};
      12'h004: register_data = {11'd0, mu_offset, 3'd0, mu_gain, 3'd0, mu_skew};
      12'h005: register_data = {4'd0, trim_latency, trim_back, trim_hi, trim_lo};
      12'h006: register_data = {15'd0, clearing, trim_limit, window_full};
      12'h008: register_data = visits;
      default: begin
        if (parameter_register) begin
          register_data = {16'd0, param_rdata};
        end else if (sum_register) begin
          register_data = sum_data;
        end
      end
    endcase
  end

  always_comb begin
    respond_data = '0;
    if (coef_op) begin
      respond_data = coef_rdata;
    end else if (hist_op) begin
      respond_data = {64'd0, hist_data};
    end else begin
      respond_data = {96'd0, register_data};
    end
  end

  // requests to the memories are held until done
  assign coef_request = executing & coef_op & check_status == OK;
  assign coef_write = request_op == COEF_WRITE;
  assign coef_address = request_address[7:0];
  assign coef_wdata = request_data;
  assign hist_request = executing & hist_op & check_status == OK;
  assign hist_address = request_address[9:0];

  // a memory request only for an access that passed its checks (HIST_READ is op 5)
  assert property (@(posedge clk) disable iff (rst)
    hist_request |-> request_op == 4'd5 & request_address[11:10] == 2'd0)
    else $error("history read requested for op %0d at address %h", request_op, request_address);

  assert property (@(posedge clk) disable iff (rst)
    coef_request |-> coef_op & request_address[11:8] == 4'd0)
    else $error("coefficient access requested for op %0d at address %h", request_op, request_address);

  // writes take effect at the edge that ends the response cycle
  logic perform;

  assign perform = respond & writing & check_status == OK;
  assign param_write = perform & parameter_register;
  assign trim_limit_clear = (perform & request_address == 12'h007) ? request_data[15:8] : 8'd0;
  assign sequence_restart = perform & (request_address == 12'h001 | request_address == 12'h003 | (request_address == 12'h002 & est_run & ~request_data[0]));
  assign lane_run = ~adc_stop;

  tsc_clock_gate u_control_gate (
    .clk(clk),
    .enable(request | executing | rst),
    .test_en(test_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      executing <= 1'b0;
    end else if (request) begin
      executing <= 1'b1;
    end else if (respond) begin
      executing <= 1'b0;
    end
  end

  always_ff @(posedge control_clk) begin
    if (rst) begin
      reloading <= 1'b0;
    end else if (respond) begin
      reloading <= 1'b0;
    end else if (mode_reload) begin
      reloading <= 1'b1;
    end
  end

  // register file
  tsc_clock_gate u_register_gate (
    .clk(clk),
    .enable(executing | rst),
    .test_en(test_en),
    .gclk(register_clk)
  );

  always_ff @(posedge register_clk) begin
    if (rst) begin
      half_rate <= 1'b0;
      adc_stop <= 1'b0;
      est_run <= 1'b0;
      freeze <= '0;
      visit_log2_len <= 4'd8;
      visit_settle <= 8'd16;
      visit_duty <= 3'd0;
      mu_skew <= MU_SKEW_RESET;
      mu_gain <= MU_GAIN_RESET;
      mu_offset <= MU_OFFSET_RESET;
      trim_lo <= 8'd64;
      trim_hi <= 8'd192;
      trim_back <= 8'd32;
      trim_latency <= 4'd0;
    end else if (perform) begin
      case (request_address)
        12'h001: begin
          half_rate <= request_data[0];
          adc_stop <= request_data[1];
        end
        12'h002: begin
          est_run <= request_data[0];
          freeze <= request_data[15:8];
        end
        12'h003: begin
          visit_log2_len <= request_data[3:0];
          visit_settle <= request_data[15:8];
          visit_duty <= request_data[18:16];
        end
        12'h004: begin
          mu_skew <= request_data[4:0];
          mu_gain <= request_data[12:8];
          mu_offset <= request_data[20:16];
        end
        12'h005: begin
          trim_lo <= request_data[7:0];
          trim_hi <= request_data[15:8];
          trim_back <= request_data[23:16];
          trim_latency <= request_data[27:24];
        end
        default: begin
        end
      endcase
    end
  end

  // completed visits
  tsc_clock_gate u_visits_gate (
    .clk(clk),
    .enable(update_valid | rst),
    .test_en(test_en),
    .gclk(visits_clk)
  );

  always_ff @(posedge visits_clk) begin
    if (rst) begin
      visits <= '0;
    end else begin
      visits <= visits + 32'd1;
    end
  end

endmodule
