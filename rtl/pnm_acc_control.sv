// Capture sequencer

module pnm_acc_control (
  input  logic        clk,
  input  logic        rst_n,

  // configuration levels
  input  logic        cfg_run,
  input  logic        cfg_mode,
  input  logic        cfg_pass,
  input  logic [7:0]  cfg_average,

  // window and FFT
  output logic        seq_start,
  output logic        seq_accept,
  output logic        seq_flush,
  output logic        fft_start,

  // spectrum engine
  output logic        spectrum_capture,
  output logic        spectrum_start,
  output logic        unsent_clear,
  input  logic        pending_zero,
  input  logic        unsent,

  // RxMER engine
  output logic        rxmer_capture,
  output logic        rxmer_hold,
  output logic        rxmer_resume,
  output logic        rxmer_refuse,
  input  logic        rxmer_average_end,
  input  logic        rxmer_skid_end,
  input  logic        rxmer_empty,
  input  logic        rxmer_idle,

  // sweep
  output logic        sweep_start,
  output logic        sweep_emit,
  input  logic        sweep_done,

  output logic        active_pass,
  output logic [7:0]  active_average,
  output logic        engine_busy,
  output logic        engine_sweep,
  output logic        engine_mode
);

  typedef enum logic [3:0] {
    IDLE,
    SPECTRUM_START,
    SPECTRUM_RUN,
    SPECTRUM_SETTLE,
    SPECTRUM_FLUSH,
    SPECTRUM_FINISH,
    RXMER_RUN,
    RXMER_STOP,
    SWEEP
  } state_t;

  state_t      state;
  state_t      state_next;
  logic [3:0]  wait_count;
  logic        return_rxmer;
  logic        hold_rxmer;
  logic        stop_request;

  logic        sweep_start_next;
  logic        sweep_emit_next;
  logic        return_rxmer_next;
  logic        hold_rxmer_next;
  logic [3:0]  wait_count_next;
  logic        capture_begin;

  // Stop on RUN low or on a different mode or pass
  assign stop_request = !cfg_run || cfg_mode != engine_mode || cfg_pass != active_pass;

  always_comb begin
    state_next = state;
    sweep_start_next = 1'b0;
    sweep_emit_next = sweep_emit;
    return_rxmer_next = return_rxmer;
    hold_rxmer_next = hold_rxmer;
    wait_count_next = wait_count == 4'd0 ? 4'd0 : wait_count - 4'd1;
    capture_begin = 1'b0;
    case (state)
      IDLE: begin
        if (cfg_run && wait_count == 4'd0) begin
          capture_begin = 1'b1;
          state_next = state_t'(cfg_mode ? RXMER_RUN : SPECTRUM_START);
        end
      end
      SPECTRUM_START: begin
        state_next = SPECTRUM_RUN;
      end
      SPECTRUM_RUN: begin
        if (stop_request) begin
          state_next = SPECTRUM_SETTLE;
          wait_count_next = 4'd15;
        end
      end
      // Let samples already in the window reach the FFT before the frame count is final
      SPECTRUM_SETTLE: begin
        if (wait_count == 4'd0) begin
          state_next = SPECTRUM_FLUSH;
        end
      end
      SPECTRUM_FLUSH: begin
        if (pending_zero) begin
          state_next = SPECTRUM_FINISH;
          wait_count_next = 4'd7;
        end
      end
      SPECTRUM_FINISH: begin
        if (wait_count == 4'd0) begin
          state_next = SWEEP;
          sweep_start_next = 1'b1;
          sweep_emit_next = unsent;
          return_rxmer_next = 1'b0;
          hold_rxmer_next = 1'b0;
        end
      end
      RXMER_RUN: begin
        if (stop_request) begin
          state_next = RXMER_STOP;
        end else if (rxmer_average_end && rxmer_idle) begin
          state_next = SWEEP;
          sweep_start_next = 1'b1;
          sweep_emit_next = 1'b1;
          return_rxmer_next = 1'b1;
          hold_rxmer_next = 1'b1;
        end
      end
      // Take what the skid buffer holds with ready low, up to the end of an average
      RXMER_STOP: begin
        if (rxmer_idle && (rxmer_average_end || rxmer_empty)) begin
          state_next = SWEEP;
          sweep_start_next = 1'b1;
          sweep_emit_next = rxmer_average_end;
          return_rxmer_next = 1'b0;
          hold_rxmer_next = rxmer_average_end;
        end
      end
      // After a stop, go back for an average that the held skid buffer completes
      SWEEP: begin
        if (stop_request) begin
          return_rxmer_next = 1'b0;
        end
        if (sweep_done) begin
          if (return_rxmer_next) begin
            state_next = RXMER_RUN;
          end else if (hold_rxmer && rxmer_skid_end) begin
            state_next = RXMER_STOP;
          end else begin
            state_next = IDLE;
          end
          wait_count_next = 4'd3;
        end
      end
      default: begin
        state_next = IDLE;
      end
    endcase
  end

  // The clear sweep after reset starts in the first cycle out of reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= SWEEP;
      sweep_start <= 1'b1;
      sweep_emit <= 1'b0;
      return_rxmer <= 1'b0;
      hold_rxmer <= 1'b0;
      wait_count <= '0;
    end else begin
      state <= state_next;
      sweep_start <= sweep_start_next;
      sweep_emit <= sweep_emit_next;
      return_rxmer <= return_rxmer_next;
      hold_rxmer <= hold_rxmer_next;
      wait_count <= wait_count_next;
    end
  end

  // Latch the capture settings at the start
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_mode <= 1'b0;
      active_pass <= 1'b0;
      active_average <= '0;
    end else if (capture_begin) begin
      engine_mode <= cfg_mode;
      active_pass <= cfg_pass;
      active_average <= cfg_average;
    end
  end

  // Drive the window and FFT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seq_start <= 1'b0;
      fft_start <= 1'b0;
      seq_accept <= 1'b0;
      seq_flush <= 1'b0;
    end else begin
      seq_start <= state_next == SPECTRUM_START;
      fft_start <= state_next == SPECTRUM_START;
      seq_accept <= state_next == SPECTRUM_RUN;
      seq_flush <= state_next == SPECTRUM_FLUSH && !pending_zero;
    end
  end

  assign spectrum_start = state == SPECTRUM_START;
  assign spectrum_capture = state == SPECTRUM_RUN || state == SPECTRUM_SETTLE || state == SPECTRUM_FLUSH || state == SPECTRUM_FINISH;
  assign unsent_clear = sweep_done;

  assign rxmer_capture = state == RXMER_RUN || state == RXMER_STOP || (state == SWEEP && hold_rxmer);
  assign rxmer_hold = state == SWEEP && hold_rxmer;
  assign rxmer_resume = state == SWEEP && sweep_done && hold_rxmer;
  assign rxmer_refuse = state == RXMER_STOP;

  // Report status, keeping BUSY low for at least four cycles between captures
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      engine_busy <= 1'b1;
      engine_sweep <= 1'b1;
    end else begin
      engine_busy <= state_next != IDLE;
      engine_sweep <= state_next == SWEEP;
    end
  end

endmodule
