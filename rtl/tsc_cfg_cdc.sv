module tsc_cfg_cdc (
  input  logic         clk,
  input  logic         rst,
  input  logic         test_en,
  input  logic         cfg_clk,
  input  logic         cfg_rst,
  input  logic         send,
  input  logic [3:0]   send_op,
  input  logic [11:0]  send_address,
  input  logic [127:0] send_data,
  output logic         receive,
  output logic         receive_done,
  output logic         receive_aborted,
  output logic [7:0]   receive_status,
  output logic [127:0] receive_data,
  output logic         core_reset,
  output logic         request,
  output logic [3:0]   request_op,
  output logic [11:0]  request_address,
  output logic [127:0] request_data,
  input  logic         respond,
  input  logic [7:0]   respond_status,
  input  logic [127:0] respond_data
);

  localparam logic [7:0] ABORTED = 8'd7;

  typedef enum logic [1:0] {
    CORE_WAIT_LOW,
    CORE_IDLE,
    CORE_BUSY,
    CORE_ACK
  } core_state_t;

  typedef enum logic [1:0] {
    CONFIG_IDLE,
    CONFIG_WAIT,
    CONFIG_CHECK,
    CONFIG_DROP
  } config_state_t;

  // config side
  logic config_clk_gated;
  config_state_t config_state;
  logic pending;
  logic config_request;
  logic [1:0] check_count;
  logic aborted;
  logic ack_seen;
  logic flag_seen;

  // core side
  logic core_clk_gated;
  logic hold_clk;
  core_state_t core_state;
  logic request_seen;
  logic reset_seen;
  logic acknowledge;
  logic reset_flag;
  logic dropped;
  logic accept;

  // four-phase handshake: request up with the command held, acknowledge up with the response held
  tsc_sync #(
    .WIDTH(2)
  ) u_core_sync (
    .clk(clk),
    .rst(rst),
    .d({config_request, flag_seen}),
    .q({request_seen, reset_seen})
  );

  tsc_sync #(
    .WIDTH(2)
  ) u_config_sync (
    .clk(cfg_clk),
    .rst(cfg_rst),
    .d({acknowledge, reset_flag}),
    .q({ack_seen, flag_seen})
  );

  assign core_reset = flag_seen;

  // core side: the reset leaves the response at ABORTED, the flag up until the config side has seen it,
  // and the core waiting for the request line to fall, so no request runs twice
  assign accept = core_state == CORE_IDLE & request_seen;

  tsc_clock_gate u_core_gate (
    .clk(clk),
    .enable(request_seen | reset_seen | reset_flag | acknowledge | request | core_state != CORE_IDLE | rst),
    .test_en(test_en),
    .gclk(core_clk_gated)
  );

  always_ff @(posedge core_clk_gated) begin
    if (rst) begin
      core_state <= CORE_WAIT_LOW;
      acknowledge <= 1'b0;
      reset_flag <= 1'b1;
      dropped <= 1'b0;
      request <= 1'b0;
    end else begin
      if (reset_seen) begin
        reset_flag <= 1'b0;
      end

      request <= accept;

      case (core_state)
        CORE_WAIT_LOW: begin
          // the synchronizer itself was reset, so its low output means nothing until the
          // config side has seen the reset flag and dropped a request it held
          if (!request_seen & !reset_flag) begin
            core_state <= CORE_IDLE;
          end
        end
        CORE_IDLE: begin
          dropped <= 1'b0;
          if (request_seen) begin
            core_state <= CORE_BUSY;
          end
        end
        CORE_BUSY: begin
          // a config reset drops the request line; the request still completes, its response is dropped
          if (!request_seen) begin
            dropped <= 1'b1;
          end
          if (respond) begin
            if (dropped | ~request_seen) begin
              core_state <= CORE_IDLE;
            end else begin
              core_state <= CORE_ACK;
              acknowledge <= 1'b1;
            end
          end
        end
        default: begin
          if (!request_seen) begin
            core_state <= CORE_IDLE;
            acknowledge <= 1'b0;
          end
        end
      endcase
    end
  end

  // command and response words, held for the other side
  tsc_clock_gate u_hold_gate (
    .clk(clk),
    .enable(accept | respond | rst),
    .test_en(test_en),
    .gclk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (rst) begin
      request_op <= '0;
      request_address <= '0;
      request_data <= '0;
      receive_status <= ABORTED;
    end else if (accept) begin
      request_op <= send_op;
      request_address <= send_address;
      request_data <= send_data;
    end else if (respond) begin
      request_data <= respond_data;
      receive_status <= respond_status;
    end
  end

  assign receive_data = request_data;

  // config side: the response is taken in the cycle its acknowledge is seen; if the core reset is seen
  // within the next three cycles, it may have changed the words while they were taken, so ABORTED replaces them
  assign receive = config_state == CONFIG_WAIT & (ack_seen | flag_seen);

  tsc_clock_gate u_config_gate (
    .clk(cfg_clk),
    .enable(send | pending | config_state != CONFIG_IDLE | cfg_rst),
    .test_en(test_en),
    .gclk(config_clk_gated)
  );

  always_ff @(posedge config_clk_gated) begin
    if (cfg_rst) begin
      config_state <= CONFIG_IDLE;
      pending <= 1'b0;
      config_request <= 1'b0;
      check_count <= '0;
      aborted <= 1'b0;
      receive_done <= 1'b0;
      receive_aborted <= 1'b0;
    end else begin
      receive_done <= 1'b0;
      if (send) begin
        pending <= 1'b1;
      end

      case (config_state)
        CONFIG_IDLE: begin
          if (pending & ~ack_seen & ~flag_seen) begin
            config_request <= 1'b1;
            pending <= 1'b0;
            config_state <= CONFIG_WAIT;
          end
        end
        CONFIG_WAIT: begin
          if (receive) begin
            config_request <= 1'b0;
            aborted <= flag_seen;
            check_count <= '0;
            config_state <= CONFIG_CHECK;
          end
        end
        CONFIG_CHECK: begin
          if (flag_seen) begin
            aborted <= 1'b1;
          end
          check_count <= check_count + 2'd1;
          if (check_count == 2'd2) begin
            receive_done <= 1'b1;
            receive_aborted <= aborted | flag_seen;
            config_state <= CONFIG_DROP;
          end
        end
        default: begin
          if (!ack_seen) begin
            config_state <= CONFIG_IDLE;
          end
        end
      endcase
    end
  end

endmodule
