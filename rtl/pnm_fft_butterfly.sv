// FFT radix-2 butterfly with feedback

module pnm_fft_butterfly #(
  parameter int HALF = 2048,
  parameter bit ROTATE = 1'b0,
  parameter int OFFSET = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        start,
  input  logic        shift,
  input  logic [15:0] in_re,
  input  logic [15:0] in_im,
  input  logic [31:0] delayed,
  output logic [31:0] store,
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic        overflow
);

  localparam int HALF_BIT = $clog2(HALF);

  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0] position;
  /* verilator lint_on UNUSEDSIGNAL */
  logic        in_frame;
  logic        out_frame;
  logic        second;
  logic        rotate;

  logic [15:0] early_re;
  logic [15:0] early_im;
  logic [17:0] sum_re;
  logic [17:0] sum_im;
  logic [17:0] diff_re;
  logic [17:0] diff_im;
  logic [16:0] sum_re_scaled;
  logic [16:0] sum_im_scaled;
  logic [16:0] diff_re_scaled;
  logic [16:0] diff_im_scaled;
  logic [16:0] negated;
  logic        sum_clamp;
  logic        rotate_clamp;

  // Clamp a 17-bit value to 16 bits
  function automatic logic [15:0] clamp16(input logic [16:0] value);
    if (value[16] != value[15]) begin
      return value[16] ? 16'h8000 : 16'h7FFF;
    end
    return value[15:0];
  endfunction

  function automatic logic clamped(input logic [1:0] top);
    return top[1] != top[0];
  endfunction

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

  // Select the half of the block
  // The first HALF samples of a block are stored and the delay line gives
  // out the differences of the previous block. Its output belongs to frame 0
  // only once HALF samples of frame 0 have arrived.
  assign second = position[HALF_BIT];

  generate
    if (ROTATE) begin : g_rotate
      logic frame_out;

      always_ff @(posedge clk) begin
        if (!rst_n || start) begin
          frame_out <= 1'b0;
        end else if (en && in_frame && (position == 12'(HALF - 1))) begin
          frame_out <= 1'b1;
        end
      end

      assign rotate = position[HALF_BIT - 1];
      assign out_frame = frame_out && !start;
    end else begin : g_plain
      assign rotate = 1'b0;
      assign out_frame = 1'b0;
    end
  endgenerate

  // Add and subtract with rounding
  assign early_re = delayed[15:0];
  assign early_im = delayed[31:16];

  assign sum_re = {{2{early_re[15]}}, early_re} + {{2{in_re[15]}}, in_re} + {17'd0, shift};
  assign sum_im = {{2{early_im[15]}}, early_im} + {{2{in_im[15]}}, in_im} + {17'd0, shift};
  assign diff_re = {{2{early_re[15]}}, early_re} - {{2{in_re[15]}}, in_re} + {17'd0, shift};
  assign diff_im = {{2{early_im[15]}}, early_im} - {{2{in_im[15]}}, in_im} + {17'd0, shift};

  assign sum_re_scaled = shift ? sum_re[17:1] : sum_re[16:0];
  assign sum_im_scaled = shift ? sum_im[17:1] : sum_im[16:0];
  assign diff_re_scaled = shift ? diff_re[17:1] : diff_re[16:0];
  assign diff_im_scaled = shift ? diff_im[17:1] : diff_im[16:0];

  // Rotate the delay output by -j
  assign negated = 17'd0 - {early_re[15], early_re};

  assign sum_clamp = clamped(sum_re_scaled[16:15]) || clamped(sum_im_scaled[16:15]) || clamped(diff_re_scaled[16:15]) || clamped(diff_im_scaled[16:15]);
  assign rotate_clamp = rotate && clamped(negated[16:15]);

  // Register both outputs
  always_ff @(posedge clk) begin
    if (en) begin
      if (second) begin
        out_re <= clamp16(sum_re_scaled);
        out_im <= clamp16(sum_im_scaled);
        store <= {clamp16(diff_im_scaled), clamp16(diff_re_scaled)};
      end else begin
        out_re <= rotate ? early_im : early_re;
        out_im <= rotate ? clamp16(negated) : early_im;
        store <= {in_im, in_re};
      end
    end
  end

  always_ff @(posedge clk) begin
    overflow <= en && (second ? (in_frame && sum_clamp) : (out_frame && rotate_clamp));
  end

endmodule
