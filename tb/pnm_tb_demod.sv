// OFDM demodulator model for RxMER
`timescale 1ns/1ps

module pnm_tb_demod
  import pnm_tb_pkg::*;
(
  input  logic        clk_core,
  input  logic        core_rst_n,
  output logic        rxmer_valid,
  input  logic        rxmer_ready,
  output logic [12:0] rxmer_index,
  output logic [23:0] rxmer_power,
  output logic        rxmer_last
);

  localparam int SYMBOLS = 256;

  // Symbol program: subcarriers first .. limit-1 in order, the last one marked
  int symbol_first [SYMBOLS];
  int symbol_limit [SYMBOLS];
  int symbol_id [SYMBOLS];
  // Order: 0 increasing, 1 the four lanes of one row in turn, 2 pairs of lanes of one row
  int symbol_order [SYMBOLS];
  longint first_accept [SYMBOLS];
  longint last_accept [SYMBOLS];
  int symbols_posted = 0;
  int symbol_current = 0;
  int index_current = 0;

  // Recorded stream, {last, index, power} per subcarrier, played when no symbol is posted
  logic [37:0] stream [8192];
  int stream_total = 0;
  int stream_sent = 0;
  logic offer_stream = 1'b0;

  // Offer pattern: 0 every cycle, 1 random gaps
  int gap_mode = 0;
  int gap_left = 0;
  logic active = 1'b0;

  longint cycle = 0;
  int accepted = 0;
  logic accept_q = 1'b0;
  int reset_low = 0;
  int reset_high = 100;
  logic waiting_after_reset = 1'b0;

  initial begin
    rxmer_valid = 1'b0;
    rxmer_index = 13'h0;
    rxmer_power = 24'h0;
    rxmer_last = 1'b0;
  end

  always @(posedge clk_core) begin
    cycle = cycle + 1;

    if (!core_rst_n) begin
      reset_low = reset_low + 1;
      reset_high = 0;
    end else begin
      reset_low = 0;
      reset_high = reset_high + 1;
    end

    if (active && (reset_low > 5 || (reset_low == 0 && reset_high <= 3)) && rxmer_ready)
      fail($sformatf("rxmer_ready high during core reset (%0d low, %0d high)", reset_low, reset_high));

    // A subcarrier held across the end of a core reset is taken within 16 cycles of normal operation
    if (reset_high == 1)
      waiting_after_reset = rxmer_valid;
    if (waiting_after_reset && rxmer_valid && rxmer_ready)
      waiting_after_reset = 1'b0;
    if (active && waiting_after_reset && reset_high == 3 + 16 + 2) begin
      fail("rxmer_ready did not rise within 16 cycles after a core reset");
      waiting_after_reset = 1'b0;
    end

    // Accepted subcarrier
    if (active && rxmer_valid && rxmer_ready && offer_stream) begin
      if (accept_q)
        fail("two subcarriers accepted in consecutive cycles");
      accept_q = 1'b1;
      accepted++;
      stream_sent = stream_sent + 1;
    end else if (active && rxmer_valid && rxmer_ready) begin
      if (accept_q)
        fail("two subcarriers accepted in consecutive cycles");
      accept_q = 1'b1;
      accepted++;
      if (index_current == symbol_first[symbol_current % SYMBOLS])
        first_accept[symbol_current % SYMBOLS] = cycle;
      if (rxmer_last) begin
        last_accept[symbol_current % SYMBOLS] = cycle;
        symbol_current = symbol_current + 1;
        index_current = symbol_first[symbol_current % SYMBOLS];
      end else
        index_current = index_current + 1;
      if (random32() % 8 == 0)
        gap_left = (gap_mode == 1) ? random_range(1, 6) : 0;
    end else
      accept_q = 1'b0;

    // Next offer; an offered subcarrier is held until it is taken
    if (active && rxmer_valid && !rxmer_ready) begin
      rxmer_valid <= 1'b1;
    end else if (active && symbol_current < symbols_posted && gap_left == 0) begin
      offer_stream = 1'b0;
      rxmer_valid <= 1'b1;
      rxmer_index <= 13'(index_of(symbol_current, index_current));
      rxmer_power <= rxmer_power_of(symbol_current, index_of(symbol_current, index_current));
      rxmer_last <= index_current == symbol_limit[symbol_current % SYMBOLS] - 1;
    end else if (active && stream_sent < stream_total && gap_left == 0) begin
      offer_stream = 1'b1;
      rxmer_valid <= 1'b1;
      rxmer_index <= stream[stream_sent][36:24];
      rxmer_power <= stream[stream_sent][23:0];
      rxmer_last <= stream[stream_sent][37];
    end else begin
      if (gap_left > 0)
        gap_left = gap_left - 1;
      rxmer_valid <= 1'b0;
      rxmer_index <= 13'(random32());
      rxmer_power <= 24'(random32());
      rxmer_last <= random32() % 2 == 0;
    end
  end

  function automatic int index_of(int symbol, int position);
    int limit;
    limit = symbol_limit[symbol % SYMBOLS];
    case (symbol_order[symbol % SYMBOLS])
      1: return (position % 4) * (limit / 4) + position / 4;
      2: return (position % 2) * (limit / 2) + position / 2;
      default: return position;
    endcase
  endfunction

  function automatic logic [23:0] rxmer_power_of(int symbol, int index);
    return subcarrier_power(symbol_id[symbol % SYMBOLS], index);
  endfunction

  // Sequencer side
  function automatic int post_symbol(int first, int limit, int id, int order = 0);
    int s;
    s = symbols_posted;
    symbol_order[s % SYMBOLS] = order;
    symbol_first[s % SYMBOLS] = first;
    symbol_limit[s % SYMBOLS] = limit;
    symbol_id[s % SYMBOLS] = id;
    first_accept[s % SYMBOLS] = 0;
    last_accept[s % SYMBOLS] = 0;
    if (s == symbol_current)
      index_current = first;
    symbols_posted = s + 1;
    return s;
  endfunction

  function automatic logic idle();
    return symbol_current >= symbols_posted && stream_sent >= stream_total;
  endfunction

  task automatic load_stream(input string path, input int count);
    $readmemh(path, stream, 0, count - 1);
    stream_total = 0;
    stream_sent = 0;
  endtask

  function automatic void play_stream(int count);
    stream_sent = 0;
    stream_total = count;
  endfunction

  task automatic wait_idle(input int timeout_cycles, input string what);
    longint deadline;
    deadline = cycle + longint'(timeout_cycles);
    while (!idle() && cycle < deadline)
      @(negedge clk_core);
    if (!idle())
      fatal($sformatf("%s: demodulator stuck at symbol %0d index %0d (%0d posted)",
                     what, symbol_current, index_current, symbols_posted));
  endtask

endmodule
