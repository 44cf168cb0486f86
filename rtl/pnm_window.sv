// Window multiply and coefficient RAM

module pnm_window (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [11:0] in_i,
  input  logic [11:0] in_q,
  input  logic        seq_start,
  input  logic        seq_accept,
  input  logic        seq_flush,
  output logic        win_frame_done,
  output logic        win_valid,
  output logic [15:0] win_re,
  output logic [15:0] win_im,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_READ,
    CFG_CAPTURE,
    CFG_WRITE,
    CFG_REPLY
  } cfg_state_t;

  logic         start_q;
  logic         accept_q;
  logic         flush_q;

  logic [11:0]  position;
  logic         sample_enter;
  logic         group_end;
  logic [8:0]   next_group;
  logic         load_pending;
  logic         fetch;
  logic [7:0]   fetch_row;
  logic         fetch_q;
  logic [127:0] coef_row;
  logic [7:0]   coef_row_index;
  logic         coef_row_write;

  cfg_state_t   cfg_state;
  logic         cfg_write_q;
  logic [10:0]  cfg_index;
  logic [15:0]  cfg_data;
  logic [127:0] cfg_row;
  logic         cfg_read_go;
  logic         cfg_write_go;
  logic [127:0] cfg_merged;

  logic         ram_ce;
  logic [7:0]   ram_addr;
  logic [127:0] ram_rdata;

  logic         s1_valid;
  logic         s1_zero;
  logic [2:0]   s1_lane;
  logic [11:0]  s1_i;
  logic [11:0]  s1_q;
  logic         s2_valid;
  logic [15:0]  s2_coef;
  logic [11:0]  s2_i;
  logic [11:0]  s2_q;
  logic [55:0]  product_i;
  logic [55:0]  product_q;
  logic         s3_valid;
  logic [27:0]  s3_sum_i;
  logic [27:0]  s3_carry_i;
  logic [27:0]  s3_sum_q;
  logic [27:0]  s3_carry_q;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [27:0]  total_i;
  logic [27:0]  total_q;
  /* verilator lint_on UNUSEDSIGNAL */

  // Reduce three rows to two
  function automatic logic [55:0] add3(input logic [27:0] a, input logic [27:0] b, input logic [27:0] c);
    logic [27:0] sum;
    logic [27:0] carry;
    sum = a ^ b ^ c;
    carry = {(a[26:0] & b[26:0]) | (a[26:0] & c[26:0]) | (b[26:0] & c[26:0]), 1'b0};
    return {carry, sum};
  endfunction

  // Multiply to carry-save form: s * w + 2048
  // The sample bits select shifted copies of the coefficient. The sign bit
  // has weight -2048, so its row is inverted and the +1 of the negation is
  // folded into the rounding constant (2048 + 1). Sums are modulo 2^28,
  // which holds every result exactly.
  function automatic logic [55:0] multiply(input logic [11:0] s, input logic [15:0] w);
    logic [27:0] row [13];
    logic [55:0] level1 [4];
    logic [55:0] level2 [3];
    logic [55:0] level3 [2];
    logic [55:0] level4;
    logic [55:0] level5;
    for (int j = 0; j < 11; j++) begin
      row[j] = s[j] ? ({12'd0, w} << j) : 28'd0;
    end
    row[11] = ~(s[11] ? ({12'd0, w} << 11) : 28'd0);
    row[12] = 28'd2049;

    level1[0] = add3(row[0], row[1], row[2]);
    level1[1] = add3(row[3], row[4], row[5]);
    level1[2] = add3(row[6], row[7], row[8]);
    level1[3] = add3(row[9], row[10], row[11]);

    level2[0] = add3(level1[0][27:0], level1[0][55:28], level1[1][27:0]);
    level2[1] = add3(level1[1][55:28], level1[2][27:0], level1[2][55:28]);
    level2[2] = add3(level1[3][27:0], level1[3][55:28], row[12]);

    level3[0] = add3(level2[0][27:0], level2[0][55:28], level2[1][27:0]);
    level3[1] = add3(level2[1][55:28], level2[2][27:0], level2[2][55:28]);

    level4 = add3(level3[0][27:0], level3[0][55:28], level3[1][27:0]);
    level5 = add3(level4[27:0], level4[55:28], level3[1][55:28]);
    return level5;
  endfunction

  // Register the sequencer controls
  // The sequencer sits at the far end of the block, so its levels are
  // registered here and take effect one cycle later.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      accept_q <= 1'b0;
      flush_q <= 1'b0;
    end else begin
      start_q <= seq_start;
      accept_q <= seq_accept;
      flush_q <= seq_flush;
    end
  end

  // Count frame positions
  // No sample enters in the cycle of a start, because row 0 is fetched then.
  assign sample_enter = in_valid && accept_q && !start_q && !flush_q;
  assign group_end = sample_enter && (position[2:0] == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      position <= 12'd0;
      win_frame_done <= 1'b0;
    end else begin
      if (start_q) begin
        position <= 12'd0;
      end else if (sample_enter) begin
        position <= position + 12'd1;
      end
      win_frame_done <= sample_enter && (position == 12'd4095);
    end
  end

  // Fetch the next row of coefficients
  // The fetch of the row for the next eight samples is issued with the last
  // sample of the current eight and always gets the RAM. Its data is in the
  // row register one cycle later, just before the next sample selects its
  // lane. The second half of the frame walks the rows backwards.
  assign next_group = position[11:3] + 9'd1;
  assign fetch = group_end || start_q || load_pending;
  assign fetch_row = !group_end ? 8'd0 : next_group[8] ? ~next_group[7:0] : next_group[7:0];

  // Fetch row 0 once after reset
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_pending <= 1'b1;
      fetch_q <= 1'b0;
    end else begin
      load_pending <= 1'b0;
      fetch_q <= fetch;
    end
  end

  // Track the row that coef_row holds or is about to load
  always_ff @(posedge clk) begin
    if (fetch) begin
      coef_row_index <= fetch_row;
    end
  end

  // Patch the fetched row after a write to it
  // The samples still to come read coef_row, not the RAM, so a write that
  // hits the fetched row is copied into it one cycle later. This includes a
  // row that is loaded in the write cycle itself. The merged row is still
  // held then, and the write response comes later still.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      coef_row_write <= 1'b0;
    end else begin
      coef_row_write <= cfg_write_go && (cfg_index[10:3] == coef_row_index);
    end
  end

  always_ff @(posedge clk) begin
    if (coef_row_write) begin
      coef_row <= cfg_merged;
    end else if (fetch_q) begin
      coef_row <= ram_rdata;
    end
  end

  // Hold one access from the bridge
  always_ff @(posedge clk) begin
    if (cfg_req) begin
      cfg_write_q <= cfg_write;
      cfg_index <= cfg_addr;
      cfg_data <= cfg_wdata[15:0];
    end
  end

  // Serve it in cycles without a fetch
  // A write reads the row, replaces one coefficient and writes the row back,
  // because the macro has no write mask.
  assign cfg_read_go = (cfg_state == CFG_READ) && !fetch;
  assign cfg_write_go = (cfg_state == CFG_WRITE) && !fetch;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_state <= CFG_IDLE;
      cfg_ack <= 1'b0;
    end else begin
      cfg_ack <= 1'b0;
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_req) begin
            cfg_state <= CFG_READ;
          end
        end
        CFG_READ: begin
          if (cfg_read_go) begin
            cfg_state <= CFG_CAPTURE;
          end
        end
        CFG_CAPTURE: begin
          if (cfg_write_q) begin
            cfg_state <= CFG_WRITE;
          end else begin
            cfg_state <= CFG_REPLY;
          end
        end
        CFG_WRITE: begin
          if (cfg_write_go) begin
            cfg_state <= CFG_IDLE;
            cfg_ack <= 1'b1;
          end
        end
        CFG_REPLY: begin
          cfg_state <= CFG_IDLE;
          cfg_ack <= 1'b1;
        end
        default: begin
          cfg_state <= CFG_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_state == CFG_CAPTURE) begin
      cfg_row <= ram_rdata;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_state == CFG_REPLY) begin
      cfg_rdata <= {16'd0, cfg_row[16 * cfg_index[2:0] +: 16]};
    end
  end

  // Merge the new coefficient into the row
  always_comb begin
    for (int lane = 0; lane < 8; lane++) begin
      cfg_merged[16 * lane +: 16] = (cfg_index[2:0] == lane[2:0]) ? cfg_data : cfg_row[16 * lane +: 16];
    end
  end

  // Coefficient RAM port
  assign ram_ce = fetch || cfg_read_go || cfg_write_go;
  assign ram_addr = fetch ? fetch_row : cfg_index[10:3];

  pnm_sram_256x128 u_coef_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (cfg_write_go),
    .addr  (ram_addr),
    .wdata (cfg_merged),
    .rdata (ram_rdata)
  );

  // Take a sample or a flush zero
  // A flush zero keeps the sample and gets a zero coefficient, because
  // (s * 0 + 2048) >> 12 is 0 for every s.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= sample_enter || flush_q;
    end
  end

  always_ff @(posedge clk) begin
    s1_zero <= flush_q;
    s1_lane <= position[11] ? ~position[2:0] : position[2:0];
    s1_i <= in_i;
    s1_q <= in_q;
  end

  // Select the coefficient
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge clk) begin
    s2_coef <= s1_zero ? 16'd0 : coef_row[16 * s1_lane +: 16];
    s2_i <= s1_i;
    s2_q <= s1_q;
  end

  // Form the products in carry-save form
  assign product_i = multiply(s2_i, s2_coef);
  assign product_q = multiply(s2_q, s2_coef);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge clk) begin
    s3_sum_i <= product_i[27:0];
    s3_carry_i <= product_i[55:28];
    s3_sum_q <= product_q[27:0];
    s3_carry_q <= product_q[55:28];
  end

  // Add and drop the 12 fraction bits
  assign total_i = s3_sum_i + s3_carry_i;
  assign total_q = s3_sum_q + s3_carry_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      win_valid <= 1'b0;
    end else begin
      win_valid <= s3_valid;
    end
  end

  always_ff @(posedge clk) begin
    win_re <= total_i[27:12];
    win_im <= total_q[27:12];
  end

endmodule
