module tsc_history (
  input  logic        clk,
  input  logic        rst,
  input  logic        test_en,
  input  logic        history_valid,
  input  logic [2:0]  history_channel,
  input  logic [63:0] history_word,
  output logic        update_valid,
  output logic [2:0]  update_channel,
  output logic [31:0] update_skew,
  output logic [31:0] update_gain,
  output logic [31:0] update_offset,
  output logic        clearing,
  output logic [7:0]  window_full,
  input  logic [2:0]  sum_channel,
  input  logic [1:0]  sum_field,
  output logic [31:0] sum_data,
  input  logic        hist_request,
  input  logic [9:0]  hist_address,
  output logic        hist_done,
  output logic [63:0] hist_data
);

  logic control_clk;
  logic [7:0] clear_row;
  logic visit_write;
  logic visit_return;
  logic [7:0] visit_row;
  logic hist_start;
  logic hist_return;
  logic [1:0] read_memory;

  logic [3:0] memory_request;
  logic [3:0] memory_write;
  logic [3:0][7:0] memory_address;
  logic [63:0] memory_wdata;
  logic [3:0][63:0] memory_rdata;

  logic word_clk;
  logic [63:0] old_word;

  logic [7:0] sum_clk;
  logic [7:0][31:0] skew_sum;
  logic [7:0][31:0] gain_sum;
  logic [7:0][31:0] offset_sum;
  logic [7:0][6:0] visit_count;

  logic [2:0] select;
  logic [31:0] selected_skew;
  logic [31:0] selected_gain;
  logic [31:0] selected_offset;
  logic [6:0] selected_count;
  logic signed [24:0] skew_change;
  logic signed [24:0] gain_change;
  logic signed [16:0] offset_change;

  // control: clear after reset, visit-end read and write, configuration reads
  tsc_clock_gate u_control_gate (
    .clk(clk),
    .enable(clearing | history_valid | visit_write | visit_return | update_valid | hist_request | hist_return | hist_done | rst),
    .test_en(test_en),
    .gclk(control_clk)
  );

  // a configuration read waits for the clear and for visit-end accesses
  assign hist_start = hist_request & ~clearing & ~history_valid & ~visit_write & ~hist_return & ~hist_done;

  always_ff @(posedge control_clk) begin
    if (rst) begin
      clearing <= 1'b1;
      clear_row <= '0;
      visit_write <= 1'b0;
      visit_return <= 1'b0;
      visit_row <= '0;
      update_valid <= 1'b0;
      update_channel <= '0;
      hist_return <= 1'b0;
      hist_done <= 1'b0;
      read_memory <= '0;
    end else begin
      if (clearing) begin
        clear_row <= clear_row + 8'd1;
        if (clear_row == 8'd255) begin
          clearing <= 1'b0;
        end
      end

      visit_write <= history_valid;
      visit_return <= visit_write;
      update_valid <= visit_return;
      if (history_valid) begin
        visit_row <= {history_channel[0], visit_count[history_channel]};
        update_channel <= history_channel;
        read_memory <= history_channel[2:1];
      end

      hist_return <= hist_start;
      hist_done <= hist_return;
      if (hist_start) begin
        read_memory <= hist_address[9:8];
      end
    end
  end

  // memories
  // the history word is zero from reset until the first visit end, so it also clears the rows
  assign memory_wdata = history_word;

  for (genvar memory = 0; memory < 4; memory++) begin : g_memory
    logic hist_hit;

    assign hist_hit = hist_start & hist_address[9:8] == 2'(memory);

    always_comb begin
      memory_request[memory] = clearing | hist_hit;
      memory_write[memory] = clearing;
      memory_address[memory] = clearing ? clear_row : hist_address[7:0];
      if (history_valid) begin
        memory_request[memory] = history_channel[2:1] == 2'(memory);
        memory_write[memory] = 1'b0;
        memory_address[memory] = {history_channel[0], visit_count[history_channel]};
      end else if (visit_write) begin
        memory_request[memory] = update_channel[2:1] == 2'(memory);
        memory_write[memory] = 1'b1;
        memory_address[memory] = visit_row;
      end
    end

    tsc_sram_256x64 u_sram (
      .clk(clk),
      .rst(rst),
      .test_en(test_en),
      .req(memory_request[memory]),
      .we(memory_write[memory]),
      .addr(memory_address[memory]),
      .wdata(memory_wdata),
      .rdata(memory_rdata[memory])
    );
  end

  // memory accesses: one read at a visit end, one write after it, one read for a configuration
  // read, and none otherwise once the clear is done
  assert property (@(posedge clk) disable iff (rst)
    history_valid |-> $onehot(memory_request) & (memory_request & memory_write) == '0)
    else $error("visit end of channel %0d: memory requests %b, writes %b", history_channel, memory_request, memory_write);

  assert property (@(posedge clk) disable iff (rst)
    visit_write |-> $onehot(memory_request) & (memory_request & memory_write) == memory_request)
    else $error("visit write of channel %0d: memory requests %b, writes %b", update_channel, memory_request, memory_write);

  assert property (@(posedge clk) disable iff (rst)
    hist_start |-> $onehot(memory_request) & (memory_request & memory_write) == '0)
    else $error("configuration read: memory requests %b, writes %b", memory_request, memory_write);

  assert property (@(posedge clk) disable iff (rst)
    !clearing & !history_valid & !visit_write & !hist_start |-> memory_request == '0)
    else $error("memory requests %b with no visit end or configuration read", memory_request);

  // the word read from a memory is registered before use
  tsc_clock_gate u_word_gate (
    .clk(clk),
    .enable(visit_write | hist_return | rst),
    .test_en(test_en),
    .gclk(word_clk)
  );

  always_ff @(posedge word_clk) begin
    if (rst) begin
      old_word <= '0;
    end else begin
      old_word <= memory_rdata[read_memory];
    end
  end

  assign hist_data = old_word;

  // running sums: the new word comes in, the word it overwrites goes out
  // the select follows the visit end up to update_valid, and register reads otherwise
  assign select = (visit_write | visit_return | update_valid) ? update_channel : sum_channel;
  assign selected_skew = skew_sum[select];
  assign selected_gain = gain_sum[select];
  assign selected_offset = offset_sum[select];
  assign selected_count = visit_count[select];

  assign skew_change = 25'(signed'(history_word[63:40])) - 25'(signed'(old_word[63:40]));
  assign gain_change = 25'(signed'(history_word[39:16])) - 25'(signed'(old_word[39:16]));
  assign offset_change = 17'(signed'(history_word[15:0])) - 17'(signed'(old_word[15:0]));

  for (genvar channel = 0; channel < 8; channel++) begin : g_channel
    logic hit;
    logic [31:0] skew;
    logic [31:0] gain;
    logic [31:0] offset;
    logic [6:0] count;
    logic full;

    always_ff @(posedge control_clk) begin
      if (rst) begin
        hit <= 1'b0;
      end else begin
        hit <= visit_write & update_channel == 3'(channel);
      end
    end

    tsc_clock_gate u_gate (
      .clk(clk),
      .enable(hit | rst),
      .test_en(test_en),
      .gclk(sum_clk[channel])
    );

    always_ff @(posedge sum_clk[channel]) begin
      if (rst) begin
        skew <= '0;
        gain <= '0;
        offset <= '0;
        count <= '0;
        full <= 1'b0;
      end else begin
        skew <= selected_skew + 32'(skew_change);
        gain <= selected_gain + 32'(gain_change);
        offset <= selected_offset + 32'(offset_change);
        count <= selected_count + 7'd1;
        if (selected_count == 7'd127) begin
          full <= 1'b1;
        end
      end
    end

    assign skew_sum[channel] = skew;
    assign gain_sum[channel] = gain;
    assign offset_sum[channel] = offset;
    assign visit_count[channel] = count;
    assign window_full[channel] = full;
  end

  assign update_skew = selected_skew;
  assign update_gain = selected_gain;
  assign update_offset = selected_offset;

  always_comb begin
    case (sum_field)
      2'd0: sum_data = selected_skew;
      2'd1: sum_data = selected_gain;
      default: sum_data = selected_offset;
    endcase
  end

endmodule
