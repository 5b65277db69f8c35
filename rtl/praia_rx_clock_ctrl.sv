module praia_rx_clock_ctrl
  import praia_pkg::*;
(
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic test_mode,
  input  logic phy_rx_clk,
  input  logic phy_rx_lock,
  input  logic ctl_run,
  input  logic ctl_restart,
  output logic rx_clk,
  output logic rx_rst_n,
  output logic read_hold,
  output logic disable_ready,
  output logic sts_running,
  output logic sts_lock,
  output logic sts_stop_pulse,
  output logic err_lock_loss,
  output logic err_forced_stop
);

  localparam int FORCE_HOLD_CYCLES = 4;
  localparam int DISABLE_WAIT_CYCLES = 16;
  localparam int SETTLE_CYCLES = 3;

  typedef enum logic [2:0] {
    CORE_STOPPED,
    CORE_RUNNING,
    CORE_DISCARD,
    CORE_RESET,
    CORE_FORCE
  } core_state_t;

  logic raw_clk;
  logic raw_reset_in_n;
  logic raw_reset_sync_n;
  logic raw_rst_n;
  logic raw_lock;
  logic raw_stop_command;
  logic raw_ack;
  logic raw_run;
  logic reopen;
  logic gate_enable;
  logic gate_open;
  logic stop_request;

  logic core_lock;
  logic core_stop_request;
  core_state_t state;
  logic [5:0] timer;
  logic [1:0] settle;
  logic stop_ack;
  logic rx_reset_hold_n;
  logic force_stop_n;
  logic restart_pending;
  logic stop_command;
  logic stop_command_q;
  logic lock_loss;
  logic stop_wanted;
  logic rx_reset_in_n;
  logic rx_reset_sync_n;

  // clock selection and gate
  praia_clock_mux u_clock_mux (
    .clk_0  (phy_rx_clk),
    .clk_1  (core_clk),
    .select (test_mode),
    .clk_out(raw_clk)
  );

  praia_clock_gate u_clock_gate (
    .clk        (raw_clk),
    .enable     (gate_open),
    .test_enable(test_mode),
    .gated_clk  (rx_clk)
  );

  // raw clock control reset, also taken by a forced stop
  // force_stop_n and rx_reset_hold_n are chain flops in shift, so test_mode
  // masks them to keep the synchronizers on the chains intact
  assign raw_reset_in_n = core_rst_n & (force_stop_n | test_mode);

  praia_sync u_raw_reset_sync (
    .clk     (raw_clk),
    .rst_n   (raw_reset_in_n),
    .data_in (1'b1),
    .data_out(raw_reset_sync_n)
  );

  // in test mode the tester's core reset reaches the raw side directly, as it
  // reaches every core-domain flop
  assign raw_rst_n = test_mode ? core_rst_n : raw_reset_sync_n;

  // raw clock synchronizers
  praia_sync #(.WIDTH(3)) u_raw_sync (
    .clk     (raw_clk),
    .rst_n   (raw_rst_n),
    .data_in ({phy_rx_lock, stop_command_q, stop_ack}),
    .data_out({raw_lock, raw_stop_command, raw_ack})
  );

  // gate and stop request
  assign raw_run = raw_lock & ~raw_stop_command;
  assign reopen = stop_request & raw_ack & raw_run;

  always_ff @(posedge raw_clk or negedge raw_rst_n) begin
    if (!raw_rst_n) begin
      gate_enable <= 1'b0;
      stop_request <= 1'b0;
    end else begin
      if (gate_enable) begin
        gate_enable <= raw_run;
      end else begin
        gate_enable <= reopen;
      end
      if (!gate_enable && !stop_request && !raw_ack) begin
        stop_request <= 1'b1;
      end else if (reopen) begin
        stop_request <= 1'b0;
      end
    end
  end

  // Closing through raw_run saves a flop delay, so the last gated edge is the
  // second raw edge after lock falls. The inputs change only just after a
  // rising edge, while the gate latch is closed.
  assign gate_open = gate_enable & raw_run;

  // core side synchronizers
  praia_sync #(.WIDTH(2)) u_core_sync (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .data_in ({phy_rx_lock, stop_request}),
    .data_out({core_lock, core_stop_request})
  );

  // stop sequence
  assign stop_command = ~ctl_run | restart_pending;
  assign stop_wanted = ~core_lock | stop_command;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      state <= CORE_STOPPED;
      timer <= '0;
      settle <= '0;
      read_hold <= 1'b1;
      rx_reset_hold_n <= 1'b1;
      stop_ack <= 1'b0;
      force_stop_n <= 1'b1;
      restart_pending <= 1'b0;
      stop_command_q <= 1'b1;
      lock_loss <= 1'b0;
      disable_ready <= 1'b0;
      sts_stop_pulse <= 1'b0;
      err_lock_loss <= 1'b0;
      err_forced_stop <= 1'b0;
    end else begin
      stop_command_q <= stop_command;
      sts_stop_pulse <= 1'b0;
      err_lock_loss <= 1'b0;
      err_forced_stop <= 1'b0;
      disable_ready <= 1'b0;

      case (state)
        CORE_RUNNING: begin
          if (ctl_restart) begin
            restart_pending <= 1'b1;
          end
          if (core_stop_request) begin
            state <= CORE_DISCARD;
            read_hold <= 1'b1;
            timer <= '0;
            lock_loss <= ~stop_command;
          end else if (stop_wanted) begin
            if (timer == 6'(FORCE_STOP_CYCLES - 1)) begin
              state <= CORE_FORCE;
              read_hold <= 1'b1;
              rx_reset_hold_n <= 1'b0;
              force_stop_n <= 1'b0;
              timer <= '0;
              restart_pending <= 1'b0;
              sts_stop_pulse <= 1'b1;
              err_forced_stop <= 1'b1;
              err_lock_loss <= ~stop_command;
            end else begin
              timer <= timer + 6'd1;
            end
          end else begin
            timer <= '0;
          end
        end

        // the read side is cleared by now, so the rx domain may be reset
        CORE_DISCARD: begin
          state <= CORE_RESET;
          rx_reset_hold_n <= 1'b0;
        end

        // The request is released with the ack. The gate is closed, so the rx
        // reset synchronizer holds the domain in reset until two gated edges
        // after the gate opens again.
        CORE_RESET: begin
          state <= CORE_STOPPED;
          stop_ack <= 1'b1;
          rx_reset_hold_n <= 1'b1;
          restart_pending <= 1'b0;
          sts_stop_pulse <= 1'b1;
          err_lock_loss <= lock_loss;
        end

        CORE_FORCE: begin
          if (timer == 6'(FORCE_HOLD_CYCLES - 1)) begin
            state <= CORE_STOPPED;
            force_stop_n <= 1'b1;
            timer <= '0;
          end else begin
            timer <= timer + 6'd1;
          end
        end

        default: begin
          restart_pending <= 1'b0;

          // phy disable waits until the raw side has surely seen the command
          if (!stop_command_q) begin
            timer <= '0;
          end else if (timer == 6'(DISABLE_WAIT_CYCLES)) begin
            disable_ready <= 1'b1;
          end else begin
            timer <= timer + 6'd1;
          end

          // The rx domain is reset anew until the raw side asks to restart.
          // Its clock is gated off by the core reset, so only a falling edge
          // on the reset clears its synchronizer, and the core reset gives
          // none when that reset is already low as the power comes up.
          //
          // The rx domain leaves reset two gated edges after the gate opens,
          // which at 3 Gb/s is later than the request falls here. The read
          // side waits a few cycles more, so that the pointers it samples
          // have been cleared by those edges.
          if (core_stop_request && !stop_ack) begin
            stop_ack <= 1'b1;
            rx_reset_hold_n <= 1'b1;
            settle <= '0;
          end else if (!core_stop_request && stop_ack) begin
            if (settle == 2'(SETTLE_CYCLES - 1)) begin
              state <= CORE_RUNNING;
              read_hold <= 1'b0;
              stop_ack <= 1'b0;
              timer <= '0;
              settle <= '0;
            end else begin
              settle <= settle + 2'd1;
            end
          end else if (!stop_ack) begin
            rx_reset_hold_n <= 1'b0;
          end
        end
      endcase
    end
  end

  assign sts_running = ~read_hold;
  assign sts_lock = core_lock;

  // rx domain reset
  assign rx_reset_in_n = core_rst_n & (rx_reset_hold_n | test_mode);

  praia_sync u_rx_reset_sync (
    .clk     (rx_clk),
    .rst_n   (rx_reset_in_n),
    .data_in (1'b1),
    .data_out(rx_reset_sync_n)
  );

  assign rx_rst_n = test_mode ? core_rst_n : rx_reset_sync_n;

endmodule
