// Streaming 4096-point FFT

module pnm_fft (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        start,
  input  logic        in_valid,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [11:0] shift,
  output logic        out_valid,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic        out_first,
  output logic        out_last,
  output logic        overflow,
  input  logic        cfg_req,
  input  logic        cfg_write,
  input  logic [10:0] cfg_addr,
  input  logic [31:0] cfg_wdata,
  output logic        cfg_ack,
  output logic [31:0] cfg_rdata
);

  // Pipeline offsets
  // Each entry is the number of valid samples between a sample's arrival in
  // the input register and its arrival at the input of that step. A stage
  // adds its delay and its register, a rotation its three registers.
  localparam int AT_STAGE1 = 0;
  localparam int AT_STAGE2 = AT_STAGE1 + 2048 + 1;
  localparam int AT_ROTATE1 = AT_STAGE2 + 1024 + 1;
  localparam int AT_STAGE3 = AT_ROTATE1 + 3;
  localparam int AT_TWIDDLE1 = AT_STAGE3 + 512 + 1;
  localparam int AT_STAGE4 = AT_TWIDDLE1 + 3;
  localparam int AT_STAGE5 = AT_STAGE4 + 256 + 1;
  localparam int AT_ROTATE2 = AT_STAGE5 + 128 + 1;
  localparam int AT_STAGE6 = AT_ROTATE2 + 3;
  localparam int AT_TWIDDLE2 = AT_STAGE6 + 64 + 1;
  localparam int AT_STAGE7 = AT_TWIDDLE2 + 3;
  localparam int AT_STAGE8 = AT_STAGE7 + 32 + 1;
  localparam int AT_ROTATE3 = AT_STAGE8 + 16 + 1;
  localparam int AT_STAGE9 = AT_ROTATE3 + 3;
  localparam int AT_TWIDDLE3 = AT_STAGE9 + 8 + 1;
  localparam int AT_STAGE10 = AT_TWIDDLE3 + 3;
  localparam int AT_STAGE11 = AT_STAGE10 + 4 + 1;
  localparam int AT_ROTATE4 = AT_STAGE11 + 2 + 1;
  localparam int AT_STAGE12 = AT_ROTATE4 + 3;
  localparam int AT_OUTPUT = AT_STAGE12 + 1;

  logic        en;
  logic [15:0] x_re;
  logic [15:0] x_im;

  logic [15:0] re [19];
  logic [15:0] im [19];
  logic [18:0] flags;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] out_position;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        out_frame;

  // Register the input
  // The registered valid is the enable of the whole pipeline, so the
  // transform moves only on valid samples.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      en <= 1'b0;
    end else begin
      en <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (in_valid) begin
      x_re <= in_re;
      x_im <= in_im;
    end
  end

  // Group 1
  pnm_fft_stage1 #(
    .OFFSET (AT_STAGE1)
  ) u_stage1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .shift    (shift[0]),
    .in_re    (x_re),
    .in_im    (x_im),
    .out_re   (re[0]),
    .out_im   (im[0]),
    .overflow (flags[0])
  );

  pnm_fft_stage2 #(
    .OFFSET (AT_STAGE2)
  ) u_stage2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .shift    (shift[1]),
    .in_re    (re[0]),
    .in_im    (im[0]),
    .out_re   (re[1]),
    .out_im   (im[1]),
    .overflow (flags[1])
  );

  pnm_fft_w8 #(
    .SIZE   (4096),
    .OFFSET (AT_ROTATE1)
  ) u_rotate1 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .in_re    (re[1]),
    .in_im    (im[1]),
    .out_re   (re[2]),
    .out_im   (im[2]),
    .overflow (flags[2])
  );

  pnm_fft_stage3 #(
    .OFFSET (AT_STAGE3)
  ) u_stage3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .shift    (shift[2]),
    .in_re    (re[2]),
    .in_im    (im[2]),
    .out_re   (re[3]),
    .out_im   (im[3]),
    .overflow (flags[3])
  );

  pnm_fft_twiddle1 #(
    .OFFSET (AT_TWIDDLE1)
  ) u_twiddle1 (
    .clk       (clk),
    .rst_n     (rst_n),
    .en        (en),
    .start     (start),
    .in_re     (re[3]),
    .in_im     (im[3]),
    .out_re    (re[4]),
    .out_im    (im[4]),
    .overflow  (flags[4]),
    .cfg_req   (cfg_req),
    .cfg_write (cfg_write),
    .cfg_addr  (cfg_addr),
    .cfg_wdata (cfg_wdata),
    .cfg_ack   (cfg_ack),
    .cfg_rdata (cfg_rdata)
  );

  // Group 2
  pnm_fft_stage4 #(
    .OFFSET (AT_STAGE4)
  ) u_stage4 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .shift    (shift[3]),
    .in_re    (re[4]),
    .in_im    (im[4]),
    .out_re   (re[5]),
    .out_im   (im[5]),
    .overflow (flags[5])
  );

  pnm_fft_stage5 #(
    .OFFSET (AT_STAGE5)
  ) u_stage5 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .shift    (shift[4]),
    .in_re    (re[5]),
    .in_im    (im[5]),
    .out_re   (re[6]),
    .out_im   (im[6]),
    .overflow (flags[6])
  );

  pnm_fft_w8 #(
    .SIZE   (512),
    .OFFSET (AT_ROTATE2)
  ) u_rotate2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .in_re    (re[6]),
    .in_im    (im[6]),
    .out_re   (re[7]),
    .out_im   (im[7]),
    .overflow (flags[7])
  );

  pnm_fft_stage6 #(
    .OFFSET (AT_STAGE6)
  ) u_stage6 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .shift    (shift[5]),
    .in_re    (re[7]),
    .in_im    (im[7]),
    .out_re   (re[8]),
    .out_im   (im[8]),
    .overflow (flags[8])
  );

  pnm_fft_twiddle #(
    .SIZE   (512),
    .OFFSET (AT_TWIDDLE2)
  ) u_twiddle2 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .in_re    (re[8]),
    .in_im    (im[8]),
    .out_re   (re[9]),
    .out_im   (im[9]),
    .overflow (flags[9])
  );

  // Group 3
  pnm_fft_stage_flop #(
    .HALF   (32),
    .ROTATE (1'b1),
    .OFFSET (AT_STAGE7)
  ) u_stage7 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .shift    (shift[6]),
    .in_re    (re[9]),
    .in_im    (im[9]),
    .out_re   (re[10]),
    .out_im   (im[10]),
    .overflow (flags[10])
  );

  pnm_fft_stage_flop #(
    .HALF   (16),
    .ROTATE (1'b0),
    .OFFSET (AT_STAGE8)
  ) u_stage8 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .shift    (shift[7]),
    .in_re    (re[10]),
    .in_im    (im[10]),
    .out_re   (re[11]),
    .out_im   (im[11]),
    .overflow (flags[11])
  );

  pnm_fft_w8 #(
    .SIZE   (64),
    .OFFSET (AT_ROTATE3)
  ) u_rotate3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .in_re    (re[11]),
    .in_im    (im[11]),
    .out_re   (re[12]),
    .out_im   (im[12]),
    .overflow (flags[12])
  );

  pnm_fft_stage_flop #(
    .HALF   (8),
    .ROTATE (1'b0),
    .OFFSET (AT_STAGE9)
  ) u_stage9 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .shift    (shift[8]),
    .in_re    (re[12]),
    .in_im    (im[12]),
    .out_re   (re[13]),
    .out_im   (im[13]),
    .overflow (flags[13])
  );

  pnm_fft_twiddle #(
    .SIZE   (64),
    .OFFSET (AT_TWIDDLE3)
  ) u_twiddle3 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .in_re    (re[13]),
    .in_im    (im[13]),
    .out_re   (re[14]),
    .out_im   (im[14]),
    .overflow (flags[14])
  );

  // Group 4
  pnm_fft_stage_flop #(
    .HALF   (4),
    .ROTATE (1'b1),
    .OFFSET (AT_STAGE10)
  ) u_stage10 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .shift    (shift[9]),
    .in_re    (re[14]),
    .in_im    (im[14]),
    .out_re   (re[15]),
    .out_im   (im[15]),
    .overflow (flags[15])
  );

  pnm_fft_stage_flop #(
    .HALF   (2),
    .ROTATE (1'b0),
    .OFFSET (AT_STAGE11)
  ) u_stage11 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .shift    (shift[10]),
    .in_re    (re[15]),
    .in_im    (im[15]),
    .out_re   (re[16]),
    .out_im   (im[16]),
    .overflow (flags[16])
  );

  pnm_fft_w8 #(
    .SIZE   (8),
    .OFFSET (AT_ROTATE4)
  ) u_rotate4 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .in_re    (re[16]),
    .in_im    (im[16]),
    .out_re   (re[17]),
    .out_im   (im[17]),
    .overflow (flags[17])
  );

  pnm_fft_stage_flop #(
    .HALF   (1),
    .ROTATE (1'b0),
    .OFFSET (AT_STAGE12)
  ) u_stage12 (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .shift    (shift[11]),
    .in_re    (re[17]),
    .in_im    (im[17]),
    .out_re   (re[18]),
    .out_im   (im[18]),
    .overflow (flags[18])
  );

  // Mark the outputs of real frames
  // Stage 12 registers the sample that reached its input one sample
  // earlier, so the output count runs one behind the stage count.
  pnm_fft_position #(
    .OFFSET (AT_OUTPUT)
  ) u_output_position (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .position (out_position),
    .in_frame (out_frame)
  );

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_first <= 1'b0;
      out_last <= 1'b0;
      overflow <= 1'b0;
    end else begin
      out_valid <= en && out_frame;
      out_first <= en && out_frame && (out_position == 12'd0);
      out_last <= en && out_frame && (out_position == 12'd4095);
      overflow <= |flags;
    end
  end

  assign out_re = re[18];
  assign out_im = im[18];

endmodule
