// FFT group 1 twiddle rotation from the twiddle RAM

module pnm_fft_twiddle1 #(
  parameter int OFFSET = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        start,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic        overflow,
  input  logic        cfg_req,
  input  logic        cfg_write,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [10:0] cfg_addr,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  localparam logic [15:0] EDGE = 16'd23170;

  // The coefficient of a sample is ready six samples after its position:
  // the exponent, the RAM controls, three samples in the read queue and the
  // two coefficient registers.
  localparam int LEAD = 6;

  // A bridge access waits for a cycle without a sample. One that finds none
  // for this many cycles is acknowledged without being done.
  localparam logic [5:0] PATIENCE = 6'd56;

  typedef enum logic [2:0] {
    CFG_IDLE,
    CFG_READ,
    CFG_READ_WAIT,
    CFG_CAPTURE,
    CFG_WRITE,
    CFG_REPLY
  } cfg_state_t;

  logic [11:0] position;
  logic        in_frame;

  logic [11:0] s1_exponent;
  logic        s1_frame;

  logic [9:0]  offset;
  logic        upper;
  logic        edge_case;
  logic [8:0]  index;

  logic        s2_lane;
  logic        s2_edge;
  logic        s2_upper;
  logic [1:0]  s2_quadrant;
  logic        s2_frame;
  logic [4:0]  s3_control;
  logic [4:0]  s4_control;
  logic [1:0]  s3_frame;

  logic        ram_ce;
  logic        ram_we;
  logic [7:0]  ram_addr;
  logic [63:0] ram_wdata;
  logic [63:0] ram_rdata;

  logic        fetch_issued;
  logic        fetch_done;
  logic [63:0] queue [3];
  logic [1:0]  queue_write;
  logic [1:0]  queue_read;
  logic [63:0] queue_head;

  logic [31:0] s5_entry;
  logic        s5_edge;
  logic        s5_upper;
  logic [1:0]  s5_quadrant;
  logic        s5_frame;
  logic [15:0] folded_cos;
  logic [15:0] folded_sin;

  logic [15:0] cosine;
  logic [15:0] sine;
  logic        coef_frame;

  cfg_state_t  cfg_state;
  logic        cfg_write_q;
  logic [7:0]  cfg_row_index;
  logic        cfg_lane;
  logic [31:0] cfg_data;
  logic [63:0] cfg_row;
  logic [5:0]  cfg_wait;
  logic        cfg_read_go;
  logic        cfg_write_go;
  logic        cfg_give_up;

  pnm_fft_position #(
    .OFFSET (OFFSET - LEAD)
  ) u_position (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .position (position),
    .in_frame (in_frame)
  );

  // Form the exponent n4 * (n1 + 2 n2 + 4 n3)
  always_ff @(posedge clk) begin
    if (en) begin
      s1_exponent <= 12'(position[8:0] * {position[9], position[10], position[11]});
    end
  end

  // Fold the exponent into the first octant
  assign offset = s1_exponent[9:0];
  assign upper = offset[9];
  assign edge_case = upper && (offset[8:0] == 9'd0);
  assign index = upper ? 9'(11'd1024 - {1'b0, offset}) : offset[8:0];

  always_ff @(posedge clk) begin
    if (en) begin
      s2_lane <= index[0];
      s2_edge <= edge_case;
      s2_upper <= upper;
      s2_quadrant <= s1_exponent[11:10];
    end
  end

  // Hold the fold controls while the row is read
  always_ff @(posedge clk) begin
    if (en) begin
      s3_control <= {s2_lane, s2_edge, s2_upper, s2_quadrant};
      s4_control <= s3_control;
    end
  end

  // Hold one access from the bridge
  always_ff @(posedge clk) begin
    if (cfg_req && (cfg_state == CFG_IDLE)) begin
      cfg_write_q <= cfg_write;
      cfg_row_index <= cfg_addr[8:1];
      cfg_lane <= cfg_addr[0];
      cfg_data <= cfg_wdata;
    end
  end

  // Serve it in cycles without a sample
  // A write reads the row, replaces one entry and writes the row back,
  // because the macro has no write mask.
  assign cfg_give_up = (cfg_wait >= PATIENCE);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cfg_state <= CFG_IDLE;
      cfg_ack <= 1'b0;
      cfg_wait <= 6'd0;
    end else begin
      cfg_ack <= 1'b0;
      cfg_wait <= (cfg_state == CFG_IDLE) ? 6'd0 : cfg_wait + 6'd1;
      case (cfg_state)
        CFG_IDLE: begin
          if (cfg_req) begin
            cfg_state <= CFG_READ;
          end
        end
        CFG_READ: begin
          if (cfg_read_go) begin
            cfg_state <= CFG_READ_WAIT;
          end else if (cfg_give_up) begin
            cfg_state <= CFG_IDLE;
            cfg_ack <= 1'b1;
          end
        end
        CFG_READ_WAIT: begin
          cfg_state <= CFG_CAPTURE;
        end
        CFG_CAPTURE: begin
          cfg_state <= cfg_state_t'(cfg_write_q ? CFG_WRITE : CFG_REPLY);
        end
        CFG_WRITE: begin
          if (cfg_write_go || cfg_give_up) begin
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
      cfg_rdata <= cfg_lane ? cfg_row[63:32] : cfg_row[31:0];
    end else if ((cfg_state == CFG_READ) && !cfg_read_go && cfg_give_up) begin
      cfg_rdata <= 32'd0;
    end
  end

  // Drive the RAM
  // Every sample fetches one entry and has priority. A bridge access uses a
  // cycle without a sample.
  assign cfg_read_go = (cfg_state == CFG_READ) && !en;
  assign cfg_write_go = (cfg_state == CFG_WRITE) && !en;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
    end else begin
      ram_ce <= en || cfg_read_go || cfg_write_go;
      ram_we <= cfg_write_go;
    end
  end

  always_ff @(posedge clk) begin
    if (en) begin
      ram_addr <= index[8:1];
    end else if (cfg_read_go || cfg_write_go) begin
      ram_addr <= cfg_row_index;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_write_go) begin
      ram_wdata <= cfg_lane ? {cfg_data, cfg_row[31:0]} : {cfg_row[63:32], cfg_data};
    end
  end

  pnm_sram_256x64 u_ram (
    .clk   (clk),
    .ce    (ram_ce),
    .we    (ram_we),
    .addr  (ram_addr),
    .wdata (ram_wdata),
    .rdata (ram_rdata)
  );

  // Queue the fetched rows
  // A row arrives two cycles after its sample and leaves with the third
  // sample after it. The queue starts with three rows that belong to no
  // sample, so it never runs empty or over, whatever the gaps.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_issued <= 1'b0;
      fetch_done <= 1'b0;
    end else begin
      fetch_issued <= en;
      fetch_done <= fetch_issued;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_write <= 2'd0;
      queue_read <= 2'd0;
    end else begin
      if (fetch_done) begin
        queue_write <= (queue_write == 2'd2) ? 2'd0 : queue_write + 2'd1;
      end
      if (en) begin
        queue_read <= (queue_read == 2'd2) ? 2'd0 : queue_read + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int entry = 0; entry < 3; entry++) begin
      if (fetch_done && (queue_write == 2'(entry))) begin
        queue[entry] <= ram_rdata;
      end
    end
  end

  assign queue_head = queue[queue_read];

  // Select the entry
  always_ff @(posedge clk) begin
    if (en) begin
      s5_entry <= s4_control[4] ? queue_head[63:32] : queue_head[31:0];
      s5_edge <= s4_control[3];
      s5_upper <= s4_control[2];
      s5_quadrant <= s4_control[1:0];
    end
  end

  // Unfold the octant and turn into the quadrant
  assign folded_cos = s5_edge ? EDGE : s5_upper ? s5_entry[31:16] : s5_entry[15:0];
  assign folded_sin = s5_edge ? EDGE : s5_upper ? s5_entry[15:0] : s5_entry[31:16];

  always_ff @(posedge clk) begin
    if (en) begin
      case (s5_quadrant)
        2'd0: begin
          cosine <= folded_cos;
          sine <= folded_sin;
        end
        2'd1: begin
          cosine <= 16'd0 - folded_sin;
          sine <= folded_cos;
        end
        2'd2: begin
          cosine <= 16'd0 - folded_cos;
          sine <= 16'd0 - folded_sin;
        end
        default: begin
          cosine <= folded_sin;
          sine <= 16'd0 - folded_cos;
        end
      endcase
    end
  end

  // Pass the frame flag along with the coefficient
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      s1_frame <= 1'b0;
      s2_frame <= 1'b0;
      s3_frame <= 2'd0;
      s5_frame <= 1'b0;
      coef_frame <= 1'b0;
    end else if (en) begin
      s1_frame <= in_frame;
      s2_frame <= s1_frame;
      s3_frame <= {s3_frame[0], s2_frame};
      s5_frame <= s3_frame[1];
      coef_frame <= s5_frame;
    end
  end

  pnm_fft_cmul u_multiply (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .in_frame (coef_frame),
    .in_re    (in_re),
    .in_im    (in_im),
    .cosine   (cosine),
    .sine     (sine),
    .out_re   (out_re),
    .out_im   (out_im),
    .overflow (overflow)
  );

endmodule
