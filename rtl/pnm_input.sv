// Sample input stage

module pnm_input (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        sample_valid,
  input  logic [11:0] sample_i,
  input  logic [11:0] sample_q,
  output logic        in_valid,
  output logic [11:0] in_i,
  output logic [11:0] in_q,
  output logic        hist_valid,
  output logic [7:0]  hist_bin
);

  logic [7:0] bin_i;
  logic [7:0] bin_q;

  // Bin one component: min(|x|, 2047) >> 3
  // For a negative x, (-x) >> 3 is ~x >> 3 plus a carry when the three low
  // bits are zero, and only x = -2048 carries into bit 8 (clamped to 255).
  function automatic logic [7:0] component_bin(input logic [11:0] x);
    logic [8:0] scaled;
    scaled = x[11] ? ({1'b0, ~x[10:3]} + {8'd0, x[2:0] == 3'd0}) : {1'b0, x[10:3]};
    return scaled[8] ? 8'hFF : scaled[7:0];
  endfunction

  // Register the pins
  // These flops take no reset so that nothing sits between a pin and its flop.
  always_ff @(posedge clk) begin
    in_valid <= sample_valid;
    in_i <= sample_i;
    in_q <= sample_q;
  end

  // Bin the larger component
  // Clamping and shifting each component first gives the same bin as
  // clamping the larger magnitude, and keeps the compare at 8 bits.
  assign bin_i = component_bin(in_i);
  assign bin_q = component_bin(in_q);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hist_valid <= 1'b0;
    end else begin
      hist_valid <= in_valid;
    end
  end

  always_ff @(posedge clk) begin
    hist_bin <= (bin_i > bin_q) ? bin_i : bin_q;
  end

endmodule
