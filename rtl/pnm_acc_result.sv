// Result FIFO

module pnm_acc_result (
  input  logic          clk,
  input  logic          rst_n,

  // beats from the bank datapath
  input  logic          beat_valid,
  input  logic [127:0]  beat_data,
  input  logic          beat_last,
  input  logic          beat_droppable,

  // head towards the output stage
  output logic          head_valid,
  output logic [127:0]  head_data,
  output logic          head_last,
  input  logic          head_pop,

  output logic [3:0]    count,
  output logic          marker_owed,
  output logic          drop,
  output logic          average_done
);

  logic [127:0]  entry_data [8];
  logic          entry_last [8];
  logic [2:0]    write_pointer;
  logic [2:0]    read_pointer;
  logic [15:0]   markers;

  logic          beat_room;
  logic          beat_push;
  logic          beat_drop;
  logic          marker_push;
  logic          push;
  logic          owe_marker;

  // Admit a beat, keeping the last entry for last beats and sending owed markers first
  assign marker_owed = markers != 16'd0;
  assign beat_room = count < (beat_last ? 4'd8 : 4'd7);
  assign beat_push = beat_valid && (!beat_droppable || (!marker_owed && beat_room));
  assign beat_drop = beat_valid && !beat_push;
  assign marker_push = marker_owed && count < 4'd8 && !beat_push;
  assign push = beat_push || marker_push;
  assign owe_marker = beat_drop && beat_last && markers != 16'hFFFF;

  // Count the owed markers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      markers <= '0;
    end else if (owe_marker && !marker_push) begin
      markers <= markers + 16'd1;
    end else if (marker_push && !owe_marker) begin
      markers <= markers - 16'd1;
    end
  end

  // Store and read the entries
  always_ff @(posedge clk) begin
    if (push) begin
      entry_data[write_pointer] <= marker_push ? 128'd0 : beat_data;
      entry_last[write_pointer] <= marker_push || beat_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
      read_pointer <= '0;
      count <= '0;
    end else begin
      if (push) begin
        write_pointer <= write_pointer + 3'd1;
      end
      if (head_pop) begin
        read_pointer <= read_pointer + 3'd1;
      end
      count <= count + {3'd0, push} - {3'd0, head_pop};
    end
  end

  assign head_valid = count != 4'd0;
  assign head_data = entry_data[read_pointer];
  assign head_last = entry_last[read_pointer];

  // Report drops and finished averages
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop <= 1'b0;
      average_done <= 1'b0;
    end else begin
      drop <= beat_drop;
      average_done <= push && (marker_push || beat_last);
    end
  end

  a_sweep_room: assert property (@(posedge clk) disable iff (!rst_n)
    !(beat_valid && !beat_droppable && !beat_room));

  a_pop_empty: assert property (@(posedge clk) disable iff (!rst_n)
    !(head_pop && count == 4'd0));

endmodule
