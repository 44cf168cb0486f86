// Amplitude histogram

module pnm_hist (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        enable,
  input  logic        clear,
  output logic        busy,
  input  logic        in_valid,
  input  logic [7:0]  in_bin,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  localparam logic [63:0] LOW_HALF = {32'h0000_0000, 32'hFFFF_FFFF};
  localparam logic [63:0] HIGH_HALF = {32'hFFFF_FFFF, 32'h0000_0000};

  logic        enable_q;
  logic        clear_seen;
  logic        clear_pending;
  logic        sweep_active;
  logic [6:0]  sweep_row;
  logic        sweep_last;
  logic        sweep_start;

  logic        cfg_pending;
  logic        cfg_write_q;
  logic [10:0] cfg_index;
  logic [31:0] cfg_data;
  logic        cfg_refuse;
  logic        cfg_read_go;
  logic        cfg_write_go;
  logic        cfg_read_wait;
  logic        cfg_read_reply;
  logic        cfg_read_high;

  logic        count_read;
  logic        pipe_empty;

  logic        read_enable;
  logic [6:0]  read_row;
  logic [63:0] read_word;
  logic        read_issued;
  logic [63:0] read_data;

  logic        write_enable;
  logic [6:0]  write_row;
  logic [63:0] write_data;
  logic [63:0] write_mask;

  // update pipeline: s1 read, s2 add, s3 write, s4 and s5 still in flight
  logic        s1_valid;
  logic [7:0]  s1_bin;
  logic        s2_valid;
  logic [7:0]  s2_bin;
  logic        s2_from_s3;
  logic        s2_from_s4;
  logic        s2_from_s5;
  logic        s2_from_low;
  logic        s2_from_high;
  logic [31:0] s2_base;
  logic [32:0] s2_sum;
  logic [31:0] s2_count;
  logic        s3_valid;
  logic [7:0]  s3_bin;
  logic [31:0] s3_count;
  logic        s4_valid;
  logic [7:0]  s4_bin;
  logic [31:0] s4_count;
  logic [31:0] s5_count;
  logic        hit_s2;
  logic        hit_s3;
  logic        hit_s4;

  // Register the enable
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable_q <= 1'b0;
    end else begin
      enable_q <= enable;
    end
  end

  // Count every valid sample while enabled
  // A sweep in progress wins over the enable, so samples are not counted
  // until the counts are clear.
  assign count_read = in_valid && enable_q && !sweep_active;
  assign pipe_empty = !s1_valid && !s2_valid && !s3_valid;

  // Clear sweep
  // A toggle seen while the histogram is enabled is dropped, because the
  // write port is busy with counts every cycle.
  assign clear_pending = (clear != clear_seen);
  assign sweep_last = sweep_active && (sweep_row == 7'd127);
  assign sweep_start = clear_pending && !enable_q && pipe_empty && (!sweep_active || sweep_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clear_seen <= clear;
      sweep_active <= 1'b0;
      sweep_row <= 7'd0;
    end else begin
      if (sweep_start) begin
        clear_seen <= clear;
        sweep_active <= 1'b1;
        sweep_row <= 7'd0;
      end else begin
        if (clear_pending && enable_q) begin
          clear_seen <= clear;
        end
        if (sweep_last) begin
          sweep_active <= 1'b0;
        end
        if (sweep_active) begin
          sweep_row <= sweep_row + 7'd1;
        end
      end
    end
  end

  assign busy = sweep_active;

  // Hold one access from the bridge
  always_ff @(posedge clk) begin
    if (cfg_req) begin
      cfg_write_q <= cfg_write;
      cfg_index <= cfg_addr;
      cfg_data <= cfg_wdata;
    end
  end

  // Serve it once the pipeline is empty
  // An access while enabled or while a sweep runs is acknowledged at once
  // without touching the RAM (reads return 0), so a stray request never
  // hangs the bridge.
  assign cfg_refuse = cfg_pending && (enable_q || sweep_active);
  assign cfg_read_go = cfg_pending && !enable_q && !sweep_active && pipe_empty && !cfg_write_q;
  assign cfg_write_go = cfg_pending && !enable_q && !sweep_active && pipe_empty && cfg_write_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_pending <= 1'b0;
      cfg_read_wait <= 1'b0;
      cfg_read_reply <= 1'b0;
      cfg_ack <= 1'b0;
    end else begin
      if (cfg_req) begin
        cfg_pending <= 1'b1;
      end else if (cfg_refuse || cfg_read_go || cfg_write_go) begin
        cfg_pending <= 1'b0;
      end
      cfg_read_wait <= cfg_read_go;
      cfg_read_reply <= cfg_read_wait;
      cfg_ack <= cfg_refuse || cfg_write_go || cfg_read_reply;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_read_go) begin
      cfg_read_high <= cfg_index[0];
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_read_reply) begin
      cfg_rdata <= cfg_read_high ? read_data[63:32] : read_data[31:0];
    end else if (cfg_refuse) begin
      cfg_rdata <= 32'd0;
    end
  end

  // Read port
  assign read_enable = count_read || cfg_read_go;
  assign read_row = count_read ? in_bin[7:1] : cfg_index[7:1];

  // Register the read data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_issued <= 1'b0;
    end else begin
      read_issued <= read_enable;
    end
  end

  always_ff @(posedge clk) begin
    if (read_issued) begin
      read_data <= read_word;
    end
  end

  // Read stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= count_read;
    end
  end

  always_ff @(posedge clk) begin
    s1_bin <= in_bin;
  end

  // Compare with every update still in flight
  // The read of s1 missed the writes of the three older samples (the oldest
  // is written at the same edge and reads old data), so the newest matching
  // one of them replaces the RAM word.
  assign hit_s2 = s2_valid && (s2_bin == s1_bin);
  assign hit_s3 = s3_valid && (s3_bin == s1_bin);
  assign hit_s4 = s4_valid && (s4_bin == s1_bin);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_bin <= s1_bin;
    s2_from_s3 <= hit_s2;
    s2_from_s4 <= !hit_s2 && hit_s3;
    s2_from_s5 <= !hit_s2 && !hit_s3 && hit_s4;
    s2_from_low <= !hit_s2 && !hit_s3 && !hit_s4 && !s1_bin[0];
    s2_from_high <= !hit_s2 && !hit_s3 && !hit_s4 && s1_bin[0];
  end

  // Add one with saturation
  assign s2_base = ({32{s2_from_s3}} & s3_count)
                 | ({32{s2_from_s4}} & s4_count)
                 | ({32{s2_from_s5}} & s5_count)
                 | ({32{s2_from_low}} & read_data[31:0])
                 | ({32{s2_from_high}} & read_data[63:32]);
  assign s2_sum = {1'b0, s2_base} + 33'd1;
  assign s2_count = s2_sum[32] ? 32'hFFFF_FFFF : s2_sum[31:0];

  // Write stage and history
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
      s4_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_bin <= s2_bin;
    s3_count <= s2_count;
    s4_bin <= s3_bin;
    s4_count <= s3_count;
    s5_count <= s4_count;
  end

  // Write port
  // The three users never overlap, so the muxes are steered by flops only
  // and the decode of a bridge write stays off the 64 mask pins.
  always_comb begin
    if (sweep_active) begin
      write_row = sweep_row;
      write_data = 64'd0;
      write_mask = {64{1'b1}};
    end else if (s3_valid) begin
      write_row = s3_bin[7:1];
      write_data = {s3_count, s3_count};
      write_mask = s3_bin[0] ? HIGH_HALF : LOW_HALF;
    end else begin
      write_row = cfg_index[7:1];
      write_data = {cfg_data, cfg_data};
      write_mask = cfg_index[0] ? HIGH_HALF : LOW_HALF;
    end
  end

  assign write_enable = s3_valid || cfg_write_go || sweep_active;

  pnm_sram_rf_128x64 u_count_ram (
    .clk   (clk),
    .we    (write_enable),
    .waddr (write_row),
    .wdata (write_data),
    .wmask (write_mask),
    .re    (read_enable),
    .raddr (read_row),
    .rdata (read_word)
  );

  // Check the write-back latency
  // A counted sample is written three cycles after it reaches this unit,
  // which is five clock edges after its pin register.
  assert property (@(posedge clk) disable iff (!rst_n)
    !$past(count_read, 3) || (s3_valid && write_row == $past(in_bin[7:1], 3)));

  // Check that the bridge stays inside the 256 counts
  assert property (@(posedge clk) disable iff (!rst_n)
    !cfg_pending || cfg_index[10:8] == 3'd0);

  // Check that the write port has one user
  assert property (@(posedge clk) disable iff (!rst_n)
    !(s3_valid && cfg_write_go) && !(s3_valid && sweep_active) && !(cfg_write_go && sweep_active));

endmodule
