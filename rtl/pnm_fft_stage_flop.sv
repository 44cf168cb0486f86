// FFT stage with a flop delay line

module pnm_fft_stage_flop #(
  parameter int HALF = 32,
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
  output logic [15:0] out_re,
  output logic [15:0] out_im,
  output logic        overflow
);

  logic [31:0] store;
  logic [31:0] delayed;

  pnm_fft_butterfly #(
    .HALF   (HALF),
    .ROTATE (ROTATE),
    .OFFSET (OFFSET)
  ) u_butterfly (
    .clk      (clk),
    .rst_n    (rst_n),
    .en       (en),
    .start    (start),
    .shift    (shift),
    .in_re    (in_re),
    .in_im    (in_im),
    .delayed  (delayed),
    .store    (store),
    .out_re   (out_re),
    .out_im   (out_im),
    .overflow (overflow)
  );

  // Delay by HALF - 1 samples
  // The butterfly's own store register is the last sample of the delay.
  generate
    if (HALF == 1) begin : g_direct
      assign delayed = store;
    end else begin : g_shift
      logic [31:0] line [HALF - 1];

      always_ff @(posedge clk) begin
        if (en) begin
          line[0] <= store;
          for (int word = 1; word < HALF - 1; word++) begin
            line[word] <= line[word - 1];
          end
        end
      end

      assign delayed = line[HALF - 2];
    end
  endgenerate

endmodule
