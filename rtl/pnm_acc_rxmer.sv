// RxMER input and update

module pnm_acc_rxmer (
  input  logic         clk,
  input  logic         rst_n,

  // demodulator port
  input  logic         rxmer_valid,
  output logic         rxmer_ready,
  input  logic [12:0]  rxmer_index,
  input  logic [23:0]  rxmer_power,
  input  logic         rxmer_last,

  // capture control
  input  logic         capture,
  input  logic         hold,
  input  logic         resume,
  input  logic         refuse,
  input  logic         pass,
  input  logic [7:0]   average_last,
  output logic         average_end,
  output logic         skid_end,
  output logic         empty,
  output logic         idle,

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
  output logic [4:0]   sum_select_next
);

  // pin registers
  logic         pin_valid;
  logic [12:0]  pin_index;
  logic [23:0]  pin_power;
  logic         pin_last;
  logic         pin_ready;

  // skid buffer, entry 0 is the head
  logic [1:0]   skid_count;
  logic [1:0]   skid_count_next;
  logic [12:0]  skid_index [2];
  logic [23:0]  skid_power [2];
  logic         skid_last [2];
  logic         push;
  logic         pop;

  // update control
  logic         synced;
  logic [7:0]   symbol_count;
  logic         popped_last_cycle;
  logic [2:0]   update_age;
  logic [1:0]   update_bank;
  logic [7:0]   update_row;
  logic [1:0]   head_bank;
  logic [7:0]   head_row;
  logic [1:0]   head_lane;
  logic         head_update;
  logic         hazard;
  logic         pop_hold;
  logic         update;

  // update pipeline
  logic         stage1_valid;
  logic [1:0]   stage1_bank;
  logic [7:0]   stage1_row;
  logic [1:0]   stage1_lane;
  logic [23:0]  stage1_power;
  logic         stage2_valid;
  logic [1:0]   stage2_bank;
  logic [7:0]   stage2_row;
  logic [1:0]   stage2_lane;
  logic [23:0]  stage2_power;
  logic         stage3_valid;
  logic [1:0]   stage3_bank;
  logic [7:0]   stage3_row;

  // Register the pins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pin_valid <= 1'b0;
      pin_ready <= 1'b0;
    end else begin
      pin_valid <= rxmer_valid;
      pin_ready <= rxmer_ready;
    end
  end

  always_ff @(posedge clk) begin
    pin_index <= rxmer_index;
    pin_power <= rxmer_power;
    pin_last <= rxmer_last;
  end

  // Fill and drain the skid buffer
  assign push = pin_valid && pin_ready;
  assign skid_count_next = skid_count + {1'b0, push} - {1'b0, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
    end else begin
      skid_count <= skid_count_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop) begin
      skid_index[0] <= skid_index[1];
      skid_power[0] <= skid_power[1];
      skid_last[0] <= skid_last[1];
    end
    if (push && skid_count_next == 2'd1) begin
      skid_index[0] <= pin_index;
      skid_power[0] <= pin_power;
      skid_last[0] <= pin_last;
    end
    if (push && skid_count_next == 2'd2) begin
      skid_index[1] <= pin_index;
      skid_power[1] <= pin_power;
      skid_last[1] <= pin_last;
    end
  end

  // Offer ready every other cycle at most, and only while an entry stays free for the transfer in flight
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rxmer_ready <= 1'b0;
    end else begin
      rxmer_ready <= !pop_hold && !refuse && !rxmer_ready && skid_count_next <= 2'd1;
    end
  end

  // Map the head to its bank, row and lane
  assign head_bank = skid_index[0][1:0];
  assign head_row = skid_index[0][9:2];
  assign head_lane = skid_index[0][11:10];
  assign head_update = capture && synced && skid_index[0][12] == pass;

  // Wait for an update of the same row in flight, and for the write slot of the same bank
  assign hazard = (update_age == 3'd2 && update_bank == head_bank && update_row == head_row)
               || (update_age == 3'd3 && update_bank == head_bank);

  assign pop_hold = capture && (hold || average_end);
  assign pop = skid_count != 2'd0 && !popped_last_cycle && !pop_hold && !(head_update && hazard);
  assign update = pop && head_update;

  // Count symbols, and resynchronize whenever a capture begins
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      popped_last_cycle <= 1'b0;
      synced <= 1'b0;
      symbol_count <= '0;
      average_end <= 1'b0;
    end else begin
      popped_last_cycle <= pop;
      if (!capture) begin
        synced <= 1'b0;
        symbol_count <= '0;
        average_end <= 1'b0;
      end else if (resume) begin
        average_end <= 1'b0;
      end else if (pop && skid_last[0]) begin
        synced <= 1'b1;
        if (synced) begin
          if (symbol_count == average_last) begin
            symbol_count <= '0;
            average_end <= 1'b1;
          end else begin
            symbol_count <= symbol_count + 8'd1;
          end
        end
      end
    end
  end

  // Track the last update for the hazard check
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      update_age <= 3'd7;
    end else if (update) begin
      update_age <= 3'd1;
    end else if (update_age != 3'd7) begin
      update_age <= update_age + 3'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (update) begin
      update_bank <= head_bank;
      update_row <= head_row;
    end
  end

  assign idle = update_age >= 3'd5;

  // Flag a skid buffer whose subcarriers complete the average
  // Control reads the flag only at the end of a sweep, after the buffer has
  // been held for some 2,000 cycles, so its cycle of delay does no harm.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_end <= 1'b0;
    end else begin
      skid_end <= synced && ((skid_count != 2'd0 && skid_last[0] && symbol_count == average_last)
                   || (skid_count == 2'd2 && skid_last[1] && !skid_last[0] && symbol_count == average_last)
                   || (skid_count == 2'd2 && skid_last[1] && skid_last[0] && symbol_count + 8'd1 == average_last));
    end
  end

  assign empty = skid_count == 2'd0 && !push && !rxmer_ready;

  // Read at the pop, fill the lanes two edges later, add and write on the third
  assign read_request = update;
  assign read_bank = head_bank;
  assign read_row = head_row;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage1_valid <= 1'b0;
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage1_valid <= update;
      stage2_valid <= stage1_valid;
      stage3_valid <= stage2_valid;
    end
  end

  always_ff @(posedge clk) begin
    stage1_bank <= head_bank;
    stage1_row <= head_row;
    stage1_lane <= head_lane;
    stage1_power <= skid_power[0];
    stage2_bank <= stage1_bank;
    stage2_row <= stage1_row;
    stage2_lane <= stage1_lane;
    stage2_power <= stage1_power;
    stage3_bank <= stage2_bank;
    stage3_row <= stage2_row;
  end

  always_comb begin
    lane_set = '0;
    lane_set[stage2_lane] = stage2_valid;
  end

  assign lane_value = stage2_power;

  // Clear the lanes again once the sum has taken them
  // The spectrum engine reads a lane that has not arrived as zero, so no
  // RxMER power may stay behind in a lane register.
  assign lane_clear = stage2_valid || stage3_valid;

  assign sum_load = stage3_valid;

  // Decode the select from stage 2, because the datapath registers it
  always_comb begin
    sum_select_next = '0;
    sum_select_next[{1'b0, stage2_bank}] = stage2_valid;
  end

  assign write_request = stage3_valid;
  assign write_bank = stage3_bank;
  assign write_row = stage3_row;

  a_skid_overflow: assert property (@(posedge clk) disable iff (!rst_n)
    !(push && !pop && skid_count == 2'd2));

  a_sum_select_next: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n) || $past(sum_select_next) == {1'b0, {4{stage3_valid}} & (4'd1 << stage3_bank)});

  a_pop_rate: assert property (@(posedge clk) disable iff (!rst_n)
    !(pop && popped_last_cycle));

endmodule
