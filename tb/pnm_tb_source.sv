// Front-end sample source
`timescale 1ns/1ps

module pnm_tb_source
  import pnm_tb_pkg::*;
(
  input  logic        clk_core,
  output logic        sample_valid,
  output logic [11:0] sample_i,
  output logic [11:0] sample_q
);

  localparam int WORDS = 65536;
  localparam int PATTERN = 4096;

  // Samples of the loaded case, {I, Q} per line
  logic [23:0] samples [WORDS];
  int case_frames = 1;

  // Modes: 0 idle, 1 frames, 2 pattern, 3 random traffic
  int mode = 0;

  // Frame program: case frames in order of input
  int frame_list [64];
  int frame_total = 0;
  int frame_sent = 0;
  // Samples of one more frame sent after the last complete one
  int tail = 0;
  int position = 0;

  // Valid patterns: 0 every cycle, 1 every other cycle, 2 random gaps,
  // 3 random gaps in the first frame of every average only, 4 long random bursts
  // 5 one sample every third cycle, 6 one every fifth cycle
  int gap_mode = 0;
  int gap_average = 1;
  int burst_left = 0;
  logic phase = 1'b0;
  // Cycles with valid held low ahead of the pattern, which shifts the rest by that many cycles
  int pause = 0;

  // Explicit pattern: {valid, I, Q} per cycle
  logic [24:0] pattern [PATTERN];
  int pattern_total = 0;
  int pattern_sent = 0;

  // Expected histogram of the samples sent while counting
  logic counting = 1'b0;
  logic [31:0] hist_expected [256];

  longint cycle = 0;
  longint valid_sent = 0;
  logic next_valid = 1'b0;
  logic [11:0] next_i = 12'h0;
  logic [11:0] next_q = 12'h0;

  initial begin
    sample_valid = 1'b0;
    sample_i = 12'h0;
    sample_q = 12'h0;
    for (int b = 0; b < 256; b++)
      hist_expected[b] = 32'h0;
  end

  function automatic logic gap_allows();
    int frame_in_average;
    if (pause > 0) begin
      pause = pause - 1;
      return 1'b0;
    end
    case (gap_mode)
      0: return 1'b1;
      1: return phase;
      2: return random32() % 8 < 5;
      3: begin
        frame_in_average = frame_sent % gap_average;
        if (frame_in_average != 0)
          return 1'b1;
        return random32() % 4 != 0;
      end
      5: return cycle % 3 == 0;
      6: return cycle % 5 == 0;
      default: begin
        if (burst_left == 0)
          burst_left = (random32() % 2 == 0) ? random_range(1, 40) : -random_range(1, 9);
        if (burst_left > 0) begin
          burst_left = burst_left - 1;
          return 1'b1;
        end
        burst_left = burst_left + 1;
        return 1'b0;
      end
    endcase
  endfunction

  function automatic void send(logic [11:0] i, logic [11:0] q);
    int b;
    next_valid = 1'b1;
    next_i = i;
    next_q = q;
    valid_sent++;
    if (counting) begin
      b = hist_bin(i, q);
      if (hist_expected[b] != 32'hFFFF_FFFF)
        hist_expected[b] = hist_expected[b] + 1;
    end
  endfunction

  function automatic void idle_inputs();
    logic [31:0] r;
    r = random32();
    next_valid = 1'b0;
    next_i = r[11:0];
    next_q = r[23:12];
  endfunction

  always @(posedge clk_core) begin
    logic [23:0] word;
    logic [31:0] r;
    cycle = cycle + 1;
    phase = ~phase;
    case (mode)
      1: begin
        if (frame_sent > frame_total || (frame_sent == frame_total && position >= tail)) begin
          mode = 0;
          idle_inputs();
        end else if (gap_allows()) begin
          word = samples[(frame_list[frame_sent] % case_frames) * 4096 + position];
          send(word[23:12], word[11:0]);
          position = position + 1;
          if (position == 4096) begin
            position = 0;
            frame_sent = frame_sent + 1;
          end
        end else
          idle_inputs();
      end
      2: begin
        if (pattern_sent >= pattern_total) begin
          mode = 0;
          idle_inputs();
        end else begin
          if (pattern[pattern_sent][24])
            send(pattern[pattern_sent][23:12], pattern[pattern_sent][11:0]);
          else
            idle_inputs();
          pattern_sent = pattern_sent + 1;
        end
      end
      3: begin
        r = random32();
        if (r[31:29] != 3'd0)
          send(r[11:0], r[23:12]);
        else
          idle_inputs();
      end
      default: idle_inputs();
    endcase
    sample_valid <= next_valid;
    sample_i <= next_i;
    sample_q <= next_q;
  end

  // Sequencer side
  task automatic load(input string path, input int frames);
    case_frames = frames;
    $readmemh(path, samples, 0, frames * 4096 - 1);
  endtask

  function automatic void start_frames(int first, int count, int gaps, int average, int extra = 0);
    for (int f = 0; f <= count; f++)
      frame_list[f] = first + f;
    frame_total = count;
    tail = extra;
    frame_sent = 0;
    position = 0;
    gap_mode = gaps;
    gap_average = average;
    burst_left = 0;
    mode = 1;
  endfunction

  function automatic void clear_pattern();
    pattern_total = 0;
    pattern_sent = 0;
  endfunction

  function automatic void add_pattern(logic valid, logic [11:0] i, logic [11:0] q);
    if (pattern_total < PATTERN) begin
      pattern[pattern_total] = {valid, i, q};
      pattern_total = pattern_total + 1;
    end
  endfunction

  function automatic void start_pattern();
    pattern_sent = 0;
    mode = 2;
  endfunction

  function automatic void clear_expected();
    for (int b = 0; b < 256; b++)
      hist_expected[b] = 32'h0;
  endfunction

  function automatic logic busy();
    return mode == 1 || mode == 2;
  endfunction

  task automatic wait_idle(input int timeout_cycles, input string what);
    longint deadline;
    deadline = cycle + longint'(timeout_cycles);
    while ((mode == 1 || mode == 2) && cycle < deadline)
      @(negedge clk_core);
    if (mode == 1 || mode == 2)
      fatal($sformatf("%s: sample source did not finish", what));
    // Let the last sample pass the input flops
    @(negedge clk_core);
  endtask

endmodule
