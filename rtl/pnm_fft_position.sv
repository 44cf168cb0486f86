// FFT frame position counter

module pnm_fft_position #(
  parameter int OFFSET = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        en,
  input  logic        start,
  output logic [11:0] position,
  output logic        in_frame
);

  // The count starts OFFSET samples before position 0 of frame 0, so its low
  // twelve bits give the position even before the first frame arrives.
  localparam logic [12:0] RESTART = 13'(8192 - OFFSET);

  logic [12:0] count;
  logic        arrived;

  // Count valid samples
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      count <= RESTART;
      arrived <= (OFFSET == 0);
    end else if (en) begin
      count <= count + 13'd1;
      if (count == 13'h1FFF) begin
        arrived <= 1'b1;
      end
    end
  end

  assign position = count[11:0];
  assign in_frame = arrived && !start;

endmodule
