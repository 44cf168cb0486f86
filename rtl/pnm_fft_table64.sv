// FFT twiddle octant table for 64 points

module pnm_fft_table64 (
  input  logic [2:0]  index,
  output logic [15:0] cosine,
  output logic [15:0] sine
);

  logic [31:0] entry;

  // Look up round(32768 cos) and round(32768 sin) of 2 pi index / 64
  // The cosine of index 0 is 32767, the largest value that fits.
  always_comb begin
    case (index)
      3'd0: entry = {16'd0, 16'd32767};
      3'd1: entry = {16'd3212, 16'd32610};
      3'd2: entry = {16'd6393, 16'd32138};
      3'd3: entry = {16'd9512, 16'd31357};
      3'd4: entry = {16'd12540, 16'd30274};
      3'd5: entry = {16'd15447, 16'd28899};
      3'd6: entry = {16'd18205, 16'd27246};
      3'd7: entry = {16'd20788, 16'd25330};
    endcase
  end

  assign cosine = entry[15:0];
  assign sine = entry[31:16];

endmodule
