module tsc_cfg_stream (
  input  logic         clk,
  input  logic         rst,
  input  logic         port_reset_n,
  input  logic         test_en,
  input  logic [31:0]  cfg_in_data_i,
  input  logic         cfg_in_valid_i,
  input  logic         cfg_in_last_i,
  output logic         cfg_in_ready_o,
  output logic [31:0]  cfg_out_data_o,
  output logic         cfg_out_valid_o,
  output logic         cfg_out_last_o,
  input  logic         cfg_out_ready_i,
  output logic         send,
  output logic [3:0]   send_op,
  output logic [11:0]  send_address,
  output logic [127:0] send_data,
  input  logic         receive,
  input  logic         receive_done,
  input  logic         receive_aborted,
  input  logic [7:0]   receive_status,
  input  logic [127:0] receive_data,
  input  logic         core_reset
);

  localparam logic [7:0] OK = 8'd0;
  localparam logic [7:0] BAD_OP = 8'd1;
  localparam logic [7:0] BAD_LENGTH = 8'd2;
  localparam logic [7:0] CORE_RESET = 8'd6;
  localparam logic [7:0] ABORTED = 8'd7;

  typedef enum logic [1:0] {
    TAKE,
    WAIT,
    ANSWER
  } state_t;

  logic control_clk;
  state_t state;
  logic cfg_out_valid;
  logic ready;
  logic header_next;
  logic [4:0] word_index;
  logic [3:0] count;
  logic [7:0] status;
  logic [2:0] answer_index;
  logic [31:0] answer_word;
  logic [2:0] answer_count;

  logic data_clk;
  logic [1:0] data_slot;
  logic taken;
  logic data_taken;

  logic [3:0] op_count;
  logic op_known;
  logic [4:0] last_index;
  logic [7:0] local_status;

  // the reset pin forces ready and valid low at once, and nothing else. A word taken inside before
  // the synchronized reset arrives is dropped with its packet: a request needs two more edges to
  // reach the core, and the reset clears it first
  assign cfg_in_ready_o = ready & ~rst & port_reset_n;
  assign cfg_out_valid_o = cfg_out_valid & ~rst & port_reset_n;

  assign taken = cfg_in_valid_i & ready & ~rst;
  assign data_taken = taken & ~header_next & word_index <= 5'd4;
  assign data_slot = word_index[1:0] - 2'd1;

  // data words of the op, and the response words it returns
  always_comb begin
    op_known = 1'b1;
    op_count = 4'd0;
    case (send_op)
      4'd1: op_count = 4'd1;
      4'd2: op_count = 4'd0;
      4'd3: op_count = 4'd4;
      4'd4: op_count = 4'd0;
      4'd5: op_count = 4'd0;
      default: op_known = 1'b0;
    endcase
  end

  always_comb begin
    case (send_op)
      4'd2: answer_count = 3'd1;
      4'd4: answer_count = 3'd4;
      4'd5: answer_count = 3'd2;
      default: answer_count = 3'd0;
    endcase
  end

  function automatic logic [3:0] header_count(input logic [3:0] op);
    case (op)
      4'd1: return 4'd1;
      4'd3: return 4'd4;
      default: return 4'd0;
    endcase
  endfunction

  // checks at the last word: op, then length, then the core's reset state
  assign last_index = header_next ? 5'd0 : word_index;

  always_comb begin
    if (header_next ? ~(cfg_in_data_i[31:28] inside {4'd1, 4'd2, 4'd3, 4'd4, 4'd5}) : ~op_known) begin
      local_status = BAD_OP;
    end else if (header_next ? (cfg_in_data_i[27:24] != header_count(cfg_in_data_i[31:28]) | cfg_in_data_i[27:24] != 4'd0) : (count != op_count | last_index != 5'(count))) begin
      local_status = BAD_LENGTH;
    end else if (core_reset) begin
      local_status = CORE_RESET;
    end else begin
      local_status = OK;
    end
  end

  tsc_clock_gate u_control_gate (
    .clk(clk),
    .enable(taken | state != TAKE | rst),
    .test_en(test_en),
    .gclk(control_clk)
  );

  always_ff @(posedge control_clk) begin
    if (rst) begin
      state <= TAKE;
      ready <= 1'b1;
      header_next <= 1'b1;
      word_index <= '0;
      count <= '0;
      send <= 1'b0;
      status <= OK;
      answer_index <= '0;
      cfg_out_valid <= 1'b0;
      cfg_out_last_o <= 1'b0;
      cfg_out_data_o <= '0;
    end else begin
      send <= 1'b0;

      case (state)
        TAKE: begin
          if (taken) begin
            if (header_next) begin
              count <= cfg_in_data_i[27:24];
              word_index <= 5'd1;
            end else if (word_index != 5'd31) begin
              word_index <= word_index + 5'd1;
            end
            header_next <= cfg_in_last_i;
            if (cfg_in_last_i) begin
              ready <= 1'b0;
              if (local_status == OK) begin
                send <= 1'b1;
                state <= WAIT;
              end else begin
                status <= local_status;
                state <= ANSWER;
              end
            end
          end
        end
        WAIT: begin
          if (receive) begin
            status <= receive_status;
          end
          if (receive_done) begin
            if (receive_aborted) begin
              status <= ABORTED;
            end
            state <= ANSWER;
          end
        end
        default: begin
          if (!cfg_out_valid) begin
            cfg_out_valid <= 1'b1;
            cfg_out_data_o <= {send_op, (status == OK) ? 4'(answer_count) : 4'd0, status, 4'd0, send_address};
            cfg_out_last_o <= status != OK | answer_count == 3'd0;
            answer_index <= '0;
          end else if (cfg_out_ready_i) begin
            if (cfg_out_last_o) begin
              cfg_out_valid <= 1'b0;
              cfg_out_last_o <= 1'b0;
              ready <= 1'b1;
              state <= TAKE;
            end else begin
              cfg_out_data_o <= answer_word;
              cfg_out_last_o <= answer_index + 3'd1 == answer_count;
              answer_index <= answer_index + 3'd1;
            end
          end
        end
      endcase
    end
  end

  // The command words have no reset. A config reset drops the request line at the same edge, while the
  // core may still take the words on its synchronized request for two or three of its cycles, so they
  // must hold; the next header rewrites them.
  always_ff @(posedge control_clk) begin
    if (state == TAKE & taken & header_next) begin
      send_op <= cfg_in_data_i[31:28];
      send_address <= cfg_in_data_i[11:0];
    end
  end

  always_comb begin
    case (answer_index[1:0])
      2'd0: answer_word = send_data[31:0];
      2'd1: answer_word = send_data[63:32];
      2'd2: answer_word = send_data[95:64];
      default: answer_word = send_data[127:96];
    endcase
  end

  // request data words in, response data words back in the same register, without reset like the
  // command words
  tsc_clock_gate u_data_gate (
    .clk(clk),
    .enable(data_taken | receive),
    .test_en(test_en),
    .gclk(data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (receive) begin
      send_data <= receive_data;
    end else begin
      case (data_slot)
        2'd0: send_data[31:0] <= cfg_in_data_i;
        2'd1: send_data[63:32] <= cfg_in_data_i;
        2'd2: send_data[95:64] <= cfg_in_data_i;
        default: send_data[127:96] <= cfg_in_data_i;
      endcase
    end
  end

endmodule
