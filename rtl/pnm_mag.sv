// Squared magnitude

module pnm_mag (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [3:0]  shift,
  input  logic        fft_valid,
  input  logic [15:0] fft_re,
  input  logic [15:0] fft_im,
  input  logic        fft_first,
  input  logic        fft_last,
  output logic        mag_valid,
  output logic [23:0] mag_power,
  output logic        mag_first,
  output logic        mag_last
);

  // Each square is split into a signed high byte and an unsigned low byte:
  // x^2 = high^2 * 2^16 + high * low * 2^9 + low^2.
  logic [2:0]         stage_valid;
  logic [2:0]         stage_first;
  logic [2:0]         stage_last;

  logic signed [15:0] re_high_square;
  logic signed [16:0] re_cross;
  logic [15:0]        re_low_square;
  logic signed [15:0] im_high_square;
  logic signed [16:0] im_cross;
  logic [15:0]        im_low_square;

  logic [30:0]        re_square;
  logic [30:0]        im_square;
  logic [31:0]        power_full;

  logic [30:0]        re_sum;
  logic [30:0]        im_sum;
  logic [31:0]        power_shifted;

  // Track valid and frame flags
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= '0;
      mag_valid <= 1'b0;
    end else begin
      stage_valid <= {stage_valid[1:0], fft_valid};
      mag_valid <= stage_valid[2];
    end
  end

  always_ff @(posedge clk) begin
    stage_first <= {stage_first[1:0], fft_first};
    stage_last <= {stage_last[1:0], fft_last};
    mag_first <= stage_first[2];
    mag_last <= stage_last[2];
  end

  // Form partial products
  always_ff @(posedge clk) begin
    if (fft_valid) begin
      re_high_square <= $signed(fft_re[15:8]) * $signed(fft_re[15:8]);
      re_cross <= $signed(fft_re[15:8]) * $signed({1'b0, fft_re[7:0]});
      re_low_square <= fft_re[7:0] * fft_re[7:0];
      im_high_square <= $signed(fft_im[15:8]) * $signed(fft_im[15:8]);
      im_cross <= $signed(fft_im[15:8]) * $signed({1'b0, fft_im[7:0]});
      im_low_square <= fft_im[7:0] * fft_im[7:0];
    end
  end

  // Combine each square, modulo 2^31 since the square itself is at most 2^30
  always_comb begin
    re_sum = (31'(re_high_square) << 16) + (31'(re_cross) << 9) + 31'(re_low_square);
    im_sum = (31'(im_high_square) << 16) + (31'(im_cross) << 9) + 31'(im_low_square);
  end

  always_ff @(posedge clk) begin
    if (stage_valid[0]) begin
      re_square <= re_sum;
      im_square <= im_sum;
    end
  end

  // Add the squares
  always_ff @(posedge clk) begin
    if (stage_valid[1]) begin
      power_full <= {1'b0, re_square} + {1'b0, im_square};
    end
  end

  // Scale and saturate to 24 bits
  assign power_shifted = power_full >> shift;

  always_ff @(posedge clk) begin
    if (stage_valid[2]) begin
      if (power_shifted[31:24] != 8'd0) begin
        mag_power <= 24'hFFFFFF;
      end else begin
        mag_power <= power_shifted[23:0];
      end
    end
  end

endmodule
