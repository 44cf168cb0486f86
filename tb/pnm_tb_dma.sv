// Capture DMA model and result scoreboard
`timescale 1ns/1ps

module pnm_tb_dma
  import pnm_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         core_rst_n,
  input  logic         result_valid,
  output logic         result_ready,
  input  logic [127:0] result_data,
  input  logic         result_last
);

  localparam int SLOTS = 16;

  // Ready policies: 0 held high, 1 toggling, 2 raised one cycle after valid,
  // 3 random, 4 one beat every four cycles
  int ready_mode = 0;
  logic active = 1'b0;
  // Beats of random traffic are taken without judging them
  logic ignore = 1'b0;

  // One stall of the DMA, started when a given beat of a given average arrives
  logic stall_armed = 1'b0;
  int stall_average = 0;
  int stall_beat = 0;
  int stall_length = 0;
  int stall_left = 0;

  // Expected averages, by bin
  logic [31:0] expect_bins [SLOTS][4096];
  int expect_pushed = 0;
  int expect_done = 0;
  int beat_index = 0;
  // Drops allowed: received beats are matched in order, with gaps, and marker beats close an average
  logic lossy = 1'b0;

  // Statistics
  longint cycle = 0;
  int beats = 0;
  int lasts = 0;
  int markers = 0;
  int real_beats = 0;
  longint last_cycle [64];
  int period = 0;
  int ready_phase = 0;
  int reset_low = 0;
  int reset_high = 100;
  logic valid_q = 1'b0;
  logic ready_q = 1'b0;
  logic [127:0] data_q = 128'h0;
  logic last_q = 1'b0;

  initial begin
    result_ready = 1'b0;
  end

  function automatic logic [127:0] expected_beat(int slot, int k);
    logic [127:0] beat;
    logic [9:0] m;
    m = bitrev10(10'(k));
    for (int lane = 0; lane < 4; lane++)
      beat[32 * lane +: 32] = expect_bins[slot][int'(m) + 1024 * lane];
    return beat;
  endfunction

  function automatic void close_average();
    if (expect_done < 64)
      last_cycle[expect_done] = cycle;
    expect_done = expect_done + 1;
    beat_index = 0;
  endfunction

  function automatic void check_strict(logic [127:0] data, logic last);
    int slot;
    logic [127:0] want;
    logic [9:0] m;
    slot = expect_done % SLOTS;
    want = expected_beat(slot, beat_index);
    m = bitrev10(10'(beat_index));
    if (data != want) begin
      for (int lane = 0; lane < 4; lane++)
        if (data[32 * lane +: 32] != want[32 * lane +: 32])
          fail($sformatf("average %0d beat %0d lane %0d (bin %0d): expected %h, got %h",
                         expect_done, beat_index, lane, int'(m) + 1024 * lane,
                         want[32 * lane +: 32], data[32 * lane +: 32]));
    end
    if (last != (beat_index == 1023))
      fail($sformatf("average %0d beat %0d: result_last %0d", expect_done, beat_index, last));
    real_beats++;
    if (last || beat_index == 1023)
      close_average();
    else
      beat_index = beat_index + 1;
  endfunction

  function automatic void check_lossy(logic [127:0] data, logic last);
    int slot;
    int found;
    slot = expect_done % SLOTS;
    found = -1;
    for (int k = beat_index; k < 1024 && found < 0; k++)
      if (expected_beat(slot, k) == data && last == (k == 1023))
        found = k;
    if (found >= 0) begin
      real_beats++;
      if (found == 1023)
        close_average();
      else
        beat_index = found + 1;
    end else if (last && data == 128'h0) begin
      markers++;
      close_average();
    end else begin
      fail($sformatf("average %0d: beat %h last %0d matches no remaining beat (from %0d)",
                     expect_done, data, last, beat_index));
      if (last)
        close_average();
    end
  endfunction

  always @(posedge clk_core) begin
    cycle = cycle + 1;

    if (!core_rst_n) begin
      reset_low = reset_low + 1;
      reset_high = 0;
    end else begin
      reset_low = 0;
      reset_high = reset_high + 1;
    end

    if (active) begin
      // No transfer while the output stage is in reset
      if ((reset_low > 5 || (reset_low == 0 && reset_high <= 3)) && result_valid)
        fail($sformatf("result_valid high during core reset (%0d low, %0d high)", reset_low, reset_high));

      // Forget the averages a core reset has cut
      if (reset_low == 5) begin
        expect_pushed = expect_done;
        beat_index = 0;
      end

      // Held beat
      if (valid_q && !ready_q && reset_low == 0 && reset_high > 1) begin
        if (!result_valid)
          fail("result_valid withdrawn before result_ready");
        else if (result_data != data_q || result_last != last_q)
          fail("result beat changed while waiting for result_ready");
      end

      // Accepted beat
      if (result_valid && result_ready && !ignore) begin
        beats++;
        if (result_last)
          lasts++;
        if (expect_done >= expect_pushed)
          fail($sformatf("unexpected result beat %h last %0d (no average expected)", result_data, result_last));
        else if (lossy)
          check_lossy(result_data, result_last);
        else
          check_strict(result_data, result_last);
      end
    end

    valid_q = result_valid;
    ready_q = result_ready;
    data_q = result_data;
    last_q = result_last;

    // Next ready
    if (stall_armed && expect_done == stall_average && beat_index >= stall_beat) begin
      stall_armed = 1'b0;
      stall_left = stall_length;
    end
    ready_phase = (ready_phase + 1) % 4;
    if (!active)
      result_ready <= 1'b0;
    else if (stall_left > 0) begin
      stall_left = stall_left - 1;
      result_ready <= 1'b0;
    end else begin
      case (ready_mode)
        0: result_ready <= 1'b1;
        1: result_ready <= ~result_ready;
        2: result_ready <= result_valid & ~result_ready;
        3: result_ready <= random32() % 4 != 0;
        default: result_ready <= ready_phase == 0;
      endcase
    end
  end

  // Sequencer side
  function automatic int new_average();
    int slot;
    slot = expect_pushed % SLOTS;
    for (int b = 0; b < 4096; b++)
      expect_bins[slot][b] = 32'h0;
    return slot;
  endfunction

  function automatic void add_bin(int slot, int bin, logic [31:0] value);
    expect_bins[slot][bin] = expect_bins[slot][bin] + value;
  endfunction

  function automatic void push_average();
    expect_pushed = expect_pushed + 1;
  endfunction

  // Drop expected averages that were never started
  function automatic void keep_averages(int count);
    if (count < expect_pushed)
      expect_pushed = (count < expect_done) ? expect_done : count;
  endfunction

  function automatic int pending();
    return expect_pushed - expect_done;
  endfunction

  task automatic wait_done(input int timeout_cycles, input string what);
    longint deadline;
    deadline = cycle + longint'(timeout_cycles);
    while (expect_done < expect_pushed && cycle < deadline)
      @(negedge clk_core);
    if (expect_done < expect_pushed)
      fatal($sformatf("%s: %0d of %0d averages received (beat %0d of the next) after %0d cycles",
                     what, expect_done, expect_pushed, beat_index, timeout_cycles));
  endtask

endmodule
