// FFT delay line control for one SRAM

module pnm_fft_delay_control #(
  parameter int WORDS = 8,
  parameter int ROWS = 256,
  parameter int SLOTS = 2,
  parameter int AHEAD = 3,
  parameter bit SINGLE_PORT = 1'b1,
  localparam int ROW_BITS = $clog2(ROWS)
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                en,
  input  logic [31:0]         store,
  output logic [31:0]         delayed,
  output logic                access,
  output logic                access_write,
  output logic [ROW_BITS-1:0] access_row,
  output logic                read,
  output logic [ROW_BITS-1:0] read_row,
  output logic                write,
  output logic [ROW_BITS-1:0] write_row,
  output logic [32*WORDS-1:0] write_data,
  input  logic [32*WORDS-1:0] read_data
);

  localparam int DEPTH = WORDS * ROWS;
  localparam int COUNT_BITS = $clog2(DEPTH);
  localparam int WORD_BITS = $clog2(WORDS);
  localparam int SLOT_BITS = $clog2(SLOTS);
  localparam logic [COUNT_BITS-1:0] LAST_WORD = COUNT_BITS'(WORDS - 1);

  logic [COUNT_BITS-1:0] write_count;
  logic [COUNT_BITS-1:0] pick_count;
  logic [COUNT_BITS-1:0] fetch_count;
  logic                  row_full;
  logic [ROW_BITS-1:0]   full_row;
  logic                  fetch;
  logic [ROW_BITS-1:0]   fetch_row;
  logic                  capture;
  logic [SLOT_BITS-1:0]  capture_slot;
  logic [32*WORDS-1:0]   slot_data [SLOTS];
  logic [SLOT_BITS-1:0]  pick_slot;
  logic [COUNT_BITS-1:0] pick_word;

  // Count samples
  // A word is picked two samples before it leaves the delay line and is
  // held in the output register for one sample. With the butterfly's store
  // register this makes a delay of exactly DEPTH samples. A row is fetched
  // AHEAD samples before its first word is picked: one cycle for the macro
  // controls, one for the macro and one for the slot register, with any
  // extra keeping a single-port macro's reads off its write samples.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_count <= '0;
      pick_count <= COUNT_BITS'(2);
      fetch_count <= COUNT_BITS'(2 + AHEAD);
    end else if (en) begin
      write_count <= write_count + 1'b1;
      pick_count <= pick_count + 1'b1;
      fetch_count <= fetch_count + 1'b1;
    end
  end

  assign row_full = (write_count & LAST_WORD) == LAST_WORD;
  assign full_row = ROW_BITS'(write_count >> WORD_BITS);
  assign fetch = (fetch_count & LAST_WORD) == '0;
  assign fetch_row = ROW_BITS'(fetch_count >> WORD_BITS);

  // Collect a row of words
  always_ff @(posedge clk) begin
    for (int word = 0; word < WORDS; word++) begin
      if (en && ((write_count & LAST_WORD) == COUNT_BITS'(word))) begin
        write_data[32 * word +: 32] <= store;
      end
    end
  end

  // Register the macro controls
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write <= 1'b0;
      read <= 1'b0;
      access <= 1'b0;
      access_write <= 1'b0;
    end else begin
      write <= en && row_full;
      read <= en && fetch;
      access <= en && (row_full || fetch);
      access_write <= en && row_full;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      write_row <= full_row;
      read_row <= fetch_row;
      access_row <= row_full ? full_row : fetch_row;
    end
  end

  // Capture the row read in the previous cycle
  // Row r goes to slot r mod SLOTS, which is free again by the time the row
  // SLOTS rows later arrives, whatever the gaps in the samples.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture <= 1'b0;
    end else begin
      capture <= read;
    end
  end

  always_ff @(posedge clk) begin
    if (read) begin
      capture_slot <= SLOT_BITS'(read_row);
    end
  end

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < SLOTS; slot++) begin
      if (capture && (capture_slot == SLOT_BITS'(slot))) begin
        slot_data[slot] <= read_data;
      end
    end
  end

  // Pick the next word and hold it
  assign pick_slot = SLOT_BITS'(pick_count >> WORD_BITS);
  assign pick_word = pick_count & LAST_WORD;

  always_ff @(posedge clk) begin
    if (en) begin
      delayed <= slot_data[pick_slot][32 * pick_word +: 32];
    end
  end

  // Check the schedule
  // A slot must be refilled only after its last word was picked, and every
  // pick after the first fill of a slot must find its row there.
  logic [SLOTS-1:0] slot_full;
  logic [SLOTS-1:0] slot_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot_full <= '0;
      slot_seen <= '0;
    end else begin
      for (int slot = 0; slot < SLOTS; slot++) begin
        if (capture && (capture_slot == SLOT_BITS'(slot))) begin
          slot_full[slot] <= 1'b1;
          slot_seen[slot] <= 1'b1;
        end else if (en && (pick_slot == SLOT_BITS'(slot)) && (pick_word == LAST_WORD)) begin
          slot_full[slot] <= 1'b0;
        end
      end
    end
  end

  a_refill: assert property (@(posedge clk) disable iff (!rst_n) !(capture && slot_full[capture_slot]));
  a_present: assert property (@(posedge clk) disable iff (!rst_n) !(en && slot_seen[pick_slot] && !slot_full[pick_slot]));

  generate
    if (SINGLE_PORT) begin : g_single_port
      a_one_access: assert property (@(posedge clk) disable iff (!rst_n) !(read && write));
    end
  endgenerate

endmodule
