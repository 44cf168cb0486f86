// Drain and clear sweep

module pnm_acc_sweep (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        start,
  input  logic        emit,
  output logic        done,

  // result FIFO room
  input  logic [3:0]  fifo_count,
  input  logic        marker_owed,

  // bank accesses
  output logic        read_request,
  output logic [1:0]  read_bank,
  output logic [7:0]  read_row,
  output logic        write_request,
  output logic [1:0]  write_bank,
  output logic [7:0]  write_row,

  // datapath control
  output logic        sum_clear,
  output logic        beat_load,
  output logic [3:0]  beat_select,
  output logic        beat_last
);

  logic        active;
  logic        emitting;
  logic        writes_done;
  logic        write_phase;
  logic [9:0]  beat;
  logic [1:0]  beat_bank;
  logic [7:0]  beat_row;
  logic        room;
  logic        issue_read;
  logic [2:0]  inflight;

  // beats between the read and the FIFO
  logic [3:0]  read_stage;
  logic [1:0]  read_stage_bank [3];
  logic        read_stage_last [3];

  // Map the beat to its bank and row
  assign beat_bank = {beat[8], beat[9]};

  always_comb begin
    for (int bit_index = 0; bit_index < 8; bit_index++) begin
      beat_row[bit_index] = beat[7 - bit_index];
    end
  end

  // Read only when the beat will find room, keeping the last entry for the last beat
  assign inflight = {2'd0, read_stage[0]} + {2'd0, read_stage[1]} + {2'd0, read_stage[2]} + {2'd0, read_stage[3]};
  assign room = !marker_owed && ({1'b0, fifo_count} + {2'd0, inflight}) < ((beat == 10'd1023) ? 5'd8 : 5'd7);
  assign issue_read = active && !writes_done && !write_phase && emitting && room;

  // Step through the beats, two cycles each
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      active <= 1'b0;
      emitting <= 1'b0;
      writes_done <= 1'b0;
      write_phase <= 1'b0;
      beat <= '0;
    end else if (start) begin
      active <= 1'b1;
      emitting <= emit;
      writes_done <= 1'b0;
      write_phase <= 1'b0;
      beat <= '0;
    end else if (active) begin
      if (writes_done) begin
        if (inflight == 3'd0) begin
          active <= 1'b0;
        end
      end else if (write_phase) begin
        write_phase <= 1'b0;
        beat <= beat + 10'd1;
        if (beat == 10'd1023) begin
          writes_done <= 1'b1;
        end
      end else if (issue_read || !emitting) begin
        write_phase <= 1'b1;
      end
    end
  end

  assign done = active && writes_done && inflight == 3'd0;

  assign read_request = issue_read;
  assign read_bank = beat_bank;
  assign read_row = beat_row;

  // Write zero, since the sum register is cleared at the start
  assign write_request = active && !writes_done && write_phase;
  assign write_bank = beat_bank;
  assign write_row = beat_row;
  assign sum_clear = start;

  // Follow each read to the beat register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_stage <= '0;
    end else begin
      read_stage <= {read_stage[2:0], issue_read};
    end
  end

  always_ff @(posedge clk) begin
    read_stage_bank[0] <= beat_bank;
    read_stage_last[0] <= beat == 10'd1023;
    read_stage_bank[1] <= read_stage_bank[0];
    read_stage_last[1] <= read_stage_last[0];
    read_stage_bank[2] <= read_stage_bank[1];
    read_stage_last[2] <= read_stage_last[1];
  end

  assign beat_load = read_stage[2];
  assign beat_last = read_stage_last[2];

  always_comb begin
    beat_select = '0;
    beat_select[read_stage_bank[2]] = read_stage[2];
  end

endmodule
