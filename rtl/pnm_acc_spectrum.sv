// Spectrum row gather

module pnm_acc_spectrum (
  input  logic         clk,
  input  logic         rst_n,

  // capture control
  input  logic         capture,
  input  logic         start,
  input  logic [7:0]   average_last,
  input  logic         unsent_clear,
  output logic         pending_zero,
  output logic         unsent,

  // magnitude stream and frame count
  input  logic         mag_valid,
  input  logic [23:0]  mag_power,
  input  logic         mag_first,
  input  logic         mag_last,
  input  logic         win_frame_done,

  // bank accesses
  output logic         read_request,
  output logic [1:0]   read_bank,
  output logic [7:0]   read_row,
  output logic         write_request,
  output logic [1:0]   write_bank,
  output logic [7:0]   write_row,

  // datapath control
  output logic [3:0]   lane_set,
  output logic [23:0]  lane_value,
  output logic         lane_clear,
  output logic         sum_load,
  output logic [4:0]   sum_select_next,
  output logic         beat_load,
  output logic [3:0]   beat_select,
  output logic         beat_last
);

  logic [11:0] position;
  logic [11:0] position_now;
  logic [7:0]  spectrum_index;
  logic [2:0]  frames_pending;
  logic        accept;
  logic        frame_end;
  logic [9:0]  group;
  logic [1:0]  lane;
  logic [1:0]  group_bank;
  logic [7:0]  group_row;

  // open row session
  logic        session_open;
  logic [2:0]  session_count;
  logic        session_new_row;
  logic        session_lane3;
  logic        session_frame_end;
  logic        session_first;
  logic        session_last_spectrum;
  logic        session_last_beat;
  logic [1:0]  session_bank;
  logic [7:0]  session_row;
  logic        close_now;

  logic        session_start;
  logic        session_join;
  logic        open_next;
  logic [2:0]  count_next;
  logic        new_row_next;
  logic        lane3_next;
  logic        close_next;
  logic        first_next;
  logic [1:0]  bank_next;
  logic        emit;

  // Track position and frames
  assign accept = capture && mag_valid && frames_pending != 3'd0;
  assign position_now = mag_first ? 12'd0 : position;
  assign frame_end = accept && position_now == 12'd4095;
  assign pending_zero = frames_pending == 3'd0;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      position <= '0;
      spectrum_index <= '0;
      frames_pending <= '0;
    end else begin
      if (accept) begin
        position <= position_now + 12'd1;
      end
      if (frame_end) begin
        if (spectrum_index == average_last) begin
          spectrum_index <= '0;
        end else begin
          spectrum_index <= spectrum_index + 8'd1;
        end
      end
      frames_pending <= frames_pending + {2'd0, win_frame_done} - {2'd0, frame_end};
    end
  end

  // Map the position to its bank, row and lane
  assign group = position_now[11:2];
  assign lane = {position_now[0], position_now[1]};
  assign group_bank = {group[8], group[9]};

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      group_row[bit_index] = group[7 - bit_index];
    end
  end

  // Open, extend and close row sessions
  assign session_start = accept && (!session_open || close_now);
  assign session_join = accept && session_open && !close_now;

  always_comb begin
    open_next = session_open && !close_now;
    count_next = session_count + 3'd1;
    new_row_next = session_new_row;
    lane3_next = session_lane3 || (session_join && position_now[1:0] == 2'd3);
    if (session_start) begin
      open_next = 1'b1;
      count_next = 3'd1;
      new_row_next = position_now[1:0] == 2'd0;
      lane3_next = position_now[1:0] == 2'd3;
    end
  end

  assign close_next = open_next && (count_next == 3'd4 || (!new_row_next && lane3_next));
  assign first_next = session_start ? spectrum_index == 8'd0 : session_first;
  assign bank_next = session_start ? group_bank : session_bank;

  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      session_open <= 1'b0;
      close_now <= 1'b0;
    end else begin
      session_open <= open_next;
      close_now <= close_next;
    end
  end

  always_ff @(posedge clk) begin
    session_count <= count_next;
    session_new_row <= new_row_next;
    session_lane3 <= lane3_next;
    session_first <= first_next;
    session_bank <= bank_next;
    if (session_start) begin
      session_frame_end <= position_now == 12'd4095;
      session_last_spectrum <= spectrum_index == average_last;
      session_last_beat <= group == 10'd1023;
      session_row <= group_row;
    end else if (session_join && position_now == 12'd4095) begin
      session_frame_end <= 1'b1;
    end
  end

  // Read the row one edge after its first lane
  assign read_request = session_open && session_new_row && session_count == 3'd1;
  assign read_bank = session_bank;
  assign read_row = session_row;

  // Write the row when the session closes
  assign write_request = close_now;
  assign write_bank = session_bank;
  assign write_row = session_row;

  // Steer lanes into the lane registers
  always_comb begin
    lane_set = '0;
    lane_set[lane] = accept;
  end

  assign lane_value = mag_power;
  assign lane_clear = close_now;

  // Replace in the first spectrum, add from the bank later, add to the previous sum for late lanes
  assign sum_load = close_now;

  // Decode the select from the next session state, because the datapath registers it
  always_comb begin
    sum_select_next = '0;
    if (close_next && !start) begin
      if (!new_row_next) begin
        sum_select_next[4] = 1'b1;
      end else if (!first_next) begin
        sum_select_next[{1'b0, bank_next}] = 1'b1;
      end
    end
  end

  // Emit the finished row of the previous average
  assign emit = close_now && session_new_row && session_first && unsent;
  assign beat_load = emit;
  assign beat_last = session_last_beat;

  always_comb begin
    beat_select = '0;
    beat_select[session_bank] = 1'b1;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unsent <= 1'b0;
    end else if (close_now && session_frame_end && session_last_spectrum) begin
      unsent <= 1'b1;
    end else if (unsent_clear || (emit && session_last_beat)) begin
      unsent <= 1'b0;
    end
  end

  // Write back within four edges of the first lane, so every bin lands within six cycles
  a_write_back: assert property (@(posedge clk) disable iff (!rst_n)
    !session_open || session_count <= 3'd4);

  a_same_row: assert property (@(posedge clk) disable iff (!rst_n)
    !session_join || (group_bank == session_bank && group_row == session_row));

  a_frame_flags: assert property (@(posedge clk) disable iff (!rst_n)
    !accept || (mag_last == (position_now == 12'd4095)));

  a_sum_select_next: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || $past(sum_select_next) == {close_now && !session_new_row, {4{close_now && session_new_row && !session_first}} & (4'd1 << session_bank)});

  a_pending_range: assert property (@(posedge clk) disable iff (!rst_n)
    frames_pending != 3'd7);

endmodule
