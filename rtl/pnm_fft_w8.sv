// FFT rotation by powers of W8

module pnm_fft_w8 #(
  parameter int SIZE = 4096,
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
  output logic        overflow
);

  localparam int SIZE_BITS = $clog2(SIZE);

  // Half of one rounding step, and the same plus the constant that turns a
  // bitwise inversion into a negation (-x * k = ~x * k + k)
  localparam logic signed [33:0] HALF_STEP = 34'sd16384;
  localparam logic signed [33:0] NEGATE_C = 34'sd16384 + 34'sd23170;
  localparam logic signed [33:0] NEGATE_ONE = 34'sd16384 + 34'sd32768;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]        position;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               in_frame;
  logic [1:0]         power;

  logic signed [16:0] re_wide;
  logic signed [16:0] im_wide;
  logic signed [16:0] sum;
  logic signed [16:0] diff;

  logic signed [16:0] s1_re;
  logic signed [16:0] s1_im;
  logic               s1_scale;
  logic [1:0]         s1_bias;
  logic               s1_frame;

  logic signed [24:0] s2_re_high;
  logic signed [24:0] s2_re_low;
  logic signed [24:0] s2_im_high;
  logic signed [24:0] s2_im_low;
  logic [1:0]         s2_bias;
  logic               s2_frame;

  logic signed [33:0] im_bias;
  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] re_total;
  logic signed [33:0] im_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               re_clamp;
  logic               im_clamp;

  pnm_fft_position #(
    .OFFSET (OFFSET)
  ) u_position (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .position (position),
    .in_frame (in_frame)
  );

  // Find the power of W8
  // Positions with n3 = 0 pass unchanged (power 0).
  assign power = position[SIZE_BITS - 3] ? {position[SIZE_BITS - 2], position[SIZE_BITS - 1]} : 2'd0;

  // Form the operands
  // Every case runs through the same multiplier: C for odd powers, 2^15 for
  // the exact ones, so power 2 saturates -(-32768) like the other clamps.
  assign re_wide = {in_re[15], in_re};
  assign im_wide = {in_im[15], in_im};
  assign sum = re_wide + im_wide;
  assign diff = im_wide - re_wide;

  always_ff @(posedge clk) begin
    if (en) begin
      case (power)
        2'd1: begin
          s1_re <= sum;
          s1_im <= diff;
          s1_scale <= 1'b1;
          s1_bias <= 2'd0;
        end
        2'd2: begin
          s1_re <= im_wide;
          s1_im <= ~re_wide;
          s1_scale <= 1'b0;
          s1_bias <= 2'd2;
        end
        2'd3: begin
          s1_re <= diff;
          s1_im <= ~sum;
          s1_scale <= 1'b1;
          s1_bias <= 2'd1;
        end
        default: begin
          s1_re <= re_wide;
          s1_im <= im_wide;
          s1_scale <= 1'b0;
          s1_bias <= 2'd0;
        end
      endcase
    end
  end

  // Multiply by the constant in two parts
  // C = 23170 = 90 * 256 + 130 and 2^15 = 128 * 256.
  always_ff @(posedge clk) begin
    if (en) begin
      s2_re_high <= s1_scale ? s1_re * 25'sd90 : s1_re * 25'sd128;
      s2_re_low <= s1_scale ? s1_re * 25'sd130 : 25'sd0;
      s2_im_high <= s1_scale ? s1_im * 25'sd90 : s1_im * 25'sd128;
      s2_im_low <= s1_scale ? s1_im * 25'sd130 : 25'sd0;
      s2_bias <= s1_bias;
    end
  end

  // Pass the frame flag along
  // A start clears it, because the samples then in the pipeline belong to
  // no frame.
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      s1_frame <= 1'b0;
      s2_frame <= 1'b0;
    end else if (en) begin
      s1_frame <= in_frame;
      s2_frame <= s1_frame;
    end
  end

  // Add, round and clamp
  assign im_bias = (s2_bias == 2'd1) ? NEGATE_C : (s2_bias == 2'd2) ? NEGATE_ONE : HALF_STEP;
  assign re_total = (34'(s2_re_high) <<< 8) + 34'(s2_re_low) + HALF_STEP;
  assign im_total = (34'(s2_im_high) <<< 8) + 34'(s2_im_low) + im_bias;

  assign re_clamp = (re_total[33:30] != {4{re_total[30]}});
  assign im_clamp = (im_total[33:30] != {4{im_total[30]}});

  always_ff @(posedge clk) begin
    if (en) begin
      out_re <= re_clamp ? (re_total[33] ? 16'h8000 : 16'h7FFF) : re_total[30:15];
      out_im <= im_clamp ? (im_total[33] ? 16'h8000 : 16'h7FFF) : im_total[30:15];
    end
  end

  always_ff @(posedge clk) begin
    overflow <= en && !start && s2_frame && (re_clamp || im_clamp);
  end

endmodule
