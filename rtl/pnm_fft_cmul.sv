// FFT complex twiddle multiplier

module pnm_fft_cmul (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        start,
  input  logic        in_frame,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [15:0] cosine,
  input  logic [15:0] sine,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic        overflow
);

  logic signed [15:0] a;
  logic signed [15:0] b;
  logic signed [7:0]  cos_high;
  logic signed [8:0]  cos_low;
  logic signed [7:0]  sin_high;
  logic signed [8:0]  sin_low;

  logic signed [24:0] s1_ac_high;
  logic signed [24:0] s1_ac_low;
  logic signed [24:0] s1_bs_high;
  logic signed [24:0] s1_bs_low;
  logic signed [24:0] s1_bc_high;
  logic signed [24:0] s1_bc_low;
  logic signed [24:0] s1_as_high;
  logic signed [24:0] s1_as_low;
  logic               s1_frame;

  logic signed [25:0] s2_re_high;
  logic signed [25:0] s2_re_low;
  logic signed [25:0] s2_im_high;
  logic signed [25:0] s2_im_low;
  logic               s2_frame;

  /* verilator lint_off UNUSEDSIGNAL */
  logic signed [33:0] re_total;
  logic signed [33:0] im_total;
  /* verilator lint_on UNUSEDSIGNAL */
  logic               re_clamp;
  logic               im_clamp;

  // Split each coefficient into a signed high byte and an unsigned low byte
  assign a = in_re;
  assign b = in_im;
  assign cos_high = cosine[15:8];
  assign cos_low = {1'b0, cosine[7:0]};
  assign sin_high = sine[15:8];
  assign sin_low = {1'b0, sine[7:0]};

  // Form the 16x8 partial products
  always_ff @(posedge clk) begin
    if (en) begin
      s1_ac_high <= a * cos_high;
      s1_ac_low <= a * cos_low;
      s1_bs_high <= b * sin_high;
      s1_bs_low <= b * sin_low;
      s1_bc_high <= b * cos_high;
      s1_bc_low <= b * cos_low;
      s1_as_high <= a * sin_high;
      s1_as_low <= a * sin_low;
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

  // Sum the partial products of each part
  // The rounding half step (2^14) is added to the low part here.
  always_ff @(posedge clk) begin
    if (en) begin
      s2_re_high <= 26'(s1_ac_high) + 26'(s1_bs_high);
      s2_re_low <= 26'(s1_ac_low) + 26'(s1_bs_low) + 26'sd16384;
      s2_im_high <= 26'(s1_bc_high) - 26'(s1_as_high);
      s2_im_low <= 26'(s1_bc_low) - 26'(s1_as_low) + 26'sd16384;
    end
  end

  // Join the parts and clamp
  // re = a * cos + b * sin and im = b * cos - a * sin, that is the input
  // times (cos - j sin), rounded at bit 15.
  assign re_total = (34'(s2_re_high) <<< 8) + 34'(s2_re_low);
  assign im_total = (34'(s2_im_high) <<< 8) + 34'(s2_im_low);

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
