// Accumulator bank datapath

module pnm_acc_datapath (
  input  logic               clk,
  input  logic               rst_n,

  // bank accesses issued at this edge
  input  logic               read_request,
  input  logic [1:0]         read_bank,
  input  logic [7:0]         read_row,
  input  logic               write_request,
  input  logic [1:0]         write_bank,
  input  logic [7:0]         write_row,

  // lane registers
  input  logic [3:0]         lane_set,
  input  logic [23:0]        lane_value,
  input  logic               lane_clear,

  // sum stage (select bits 0 to 3 pick a bank, bit 4 the previous sum, none gives zero)
  input  logic               sum_load,
  input  logic [4:0]         sum_select_next,
  input  logic               sum_clear,

  // beat stage
  input  logic               beat_load,
  input  logic [3:0]         beat_select,
  input  logic               beat_last_in,
  input  logic               beat_droppable_in,

  // bank ports
  output logic [3:0]         bank_enable,
  output logic [3:0]         bank_write,
  output logic [3:0][7:0]    bank_address,
  output logic [127:0]       bank_write_data,
  input  logic [3:0][127:0]  bank_read_data,

  output logic               beat_valid,
  output logic [127:0]       beat_data,
  output logic               beat_last,
  output logic               beat_droppable
);

  logic [3:0]         read_pending;
  logic [3:0][127:0]  read_data_q;
  logic [3:0][23:0]   lane_q;
  logic [3:0][4:0]    sum_select;
  logic [127:0]       sum_q;
  logic [127:0]       old_row;
  logic [127:0]       beat_row;
  logic [3:0][23:0]   low_sum;
  logic [3:0]         low_carry;
  logic [3:0][7:0]    high_sum;
  logic [3:0][7:0]    high_increment;

  // Load bank commands
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_enable <= '0;
      bank_write <= '0;
      read_pending <= '0;
    end else begin
      for (int bank = 0; bank < 4; bank++) begin
        bank_enable[bank] <= (read_request && read_bank == 2'(bank)) || (write_request && write_bank == 2'(bank));
        bank_write[bank] <= write_request && write_bank == 2'(bank);
        read_pending[bank] <= bank_enable[bank] && !bank_write[bank];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (write_request && write_bank == 2'(bank)) begin
        bank_address[bank] <= write_row;
      end else if (read_request && read_bank == 2'(bank)) begin
        bank_address[bank] <= read_row;
      end
    end
  end

  assign bank_write_data = sum_q;

  // Register read data at each bank
  always_ff @(posedge clk) begin
    for (int bank = 0; bank < 4; bank++) begin
      if (read_pending[bank]) begin
        read_data_q[bank] <= bank_read_data[bank];
      end
    end
  end

  // Hold lane values
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lane_q <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        if (lane_set[lane]) begin
          lane_q[lane] <= lane_value;
        end else if (lane_clear) begin
          lane_q[lane] <= '0;
        end
      end
    end
  end

  // Register the sum select, one copy per lane
  // The engines decode the select a cycle early, so only a flop drives each
  // lane of the row mux. The keep attribute stops synthesis from merging the
  // four copies back into one.
  (* keep *)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_select <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++) begin
        sum_select[lane] <= sum_select_next;
      end
    end
  end

  // Select the old row, each lane from its own select copy
  for (genvar lane = 0; lane < 4; lane++) begin : g_old_row
    assign old_row[32 * lane +: 32] = ({32{sum_select[lane][4]}} & sum_q[32 * lane +: 32])
                                    | ({32{sum_select[lane][0]}} & read_data_q[0][32 * lane +: 32])
                                    | ({32{sum_select[lane][1]}} & read_data_q[1][32 * lane +: 32])
                                    | ({32{sum_select[lane][2]}} & read_data_q[2][32 * lane +: 32])
                                    | ({32{sum_select[lane][3]}} & read_data_q[3][32 * lane +: 32]);
  end

  // Select the beat row
  always_comb begin
    beat_row = '0;
    for (int bank = 0; bank < 4; bank++) begin
      beat_row = beat_row | ({128{beat_select[bank]}} & read_data_q[bank]);
    end
  end

  // Add the lanes
  // Add only the low 24 bits, since a lane value has no more. The upper byte
  // is incremented in parallel and picked by the carry, which keeps the
  // carry chain at 24 bits.
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      {low_carry[lane], low_sum[lane]} = {1'b0, old_row[32 * lane +: 24]} + {1'b0, lane_q[lane]};
      high_increment[lane] = old_row[32 * lane + 24 +: 8] + 8'd1;
      high_sum[lane] = low_carry[lane] ? high_increment[lane] : old_row[32 * lane + 24 +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (sum_clear) begin
      sum_q <= '0;
    end else if (sum_load) begin
      for (int lane = 0; lane < 4; lane++) begin
        sum_q[32 * lane +: 32] <= {high_sum[lane], low_sum[lane]};
      end
    end
  end

  // Register the outgoing beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= beat_load;
    end
  end

  always_ff @(posedge clk) begin
    if (beat_load) begin
      beat_data <= beat_row;
      beat_last <= beat_last_in;
      beat_droppable <= beat_droppable_in;
    end
  end

  // One access per bank per cycle
  a_single_access: assert property (@(posedge clk) disable iff (!rst_n)
    !(read_request && write_request && read_bank == write_bank));

  a_sum_select: assert property (@(posedge clk) disable iff (!rst_n)
    !sum_load || (sum_select[0] & (sum_select[0] - 5'd1)) == 5'd0);

  a_sum_select_idle: assert property (@(posedge clk) disable iff (!rst_n)
    sum_load || sum_select[0] == 5'd0);

  a_sum_select_copies: assert property (@(posedge clk) disable iff (!rst_n)
    sum_select[1] == sum_select[0] && sum_select[2] == sum_select[0] && sum_select[3] == sum_select[0]);

  a_beat_select: assert property (@(posedge clk) disable iff (!rst_n)
    !beat_load || (beat_select != 4'd0 && (beat_select & (beat_select - 4'd1)) == 4'd0));

endmodule
