// FFT twiddle rotation from a table in logic

module pnm_fft_twiddle #(
  parameter int SIZE = 512,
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
  localparam int INDEX_BITS = SIZE_BITS - 3;
  localparam logic [15:0] EDGE = 16'd23170;

  // The coefficient of a sample is ready three samples after its position
  localparam int LEAD = 3;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [11:0]           position;
  /* verilator lint_on UNUSEDSIGNAL */
  logic                  in_frame;
  logic [INDEX_BITS-1:0] step;
  logic [2:0]            column;

  logic [SIZE_BITS-1:0]  s1_exponent;
  logic                  s1_frame;

  logic [SIZE_BITS-3:0]  offset;
  logic                  edge_case;
  logic                  upper;
  logic [INDEX_BITS-1:0] index;
  logic [15:0]           table_cos;
  logic [15:0]           table_sin;

  logic [15:0]           s2_cos;
  logic [15:0]           s2_sin;
  logic [1:0]            s2_quadrant;
  logic                  s2_frame;

  logic [15:0]           cosine;
  logic [15:0]           sine;
  logic                  coef_frame;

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
  assign step = position[INDEX_BITS-1:0];
  assign column = {position[SIZE_BITS - 3], position[SIZE_BITS - 2], position[SIZE_BITS - 1]};

  always_ff @(posedge clk) begin
    if (en) begin
      s1_exponent <= SIZE_BITS'(step * column);
    end
  end

  // Fold the exponent into the first octant
  assign offset = s1_exponent[SIZE_BITS-3:0];
  assign upper = offset[SIZE_BITS - 3];
  assign edge_case = upper && (offset[SIZE_BITS-4:0] == '0);
  assign index = upper ? INDEX_BITS'((SIZE / 4) - offset) : offset[INDEX_BITS-1:0];

  generate
    if (SIZE == 512) begin : g_table512
      pnm_fft_table512 u_table (
        .index  (index),
        .cosine (table_cos),
        .sine   (table_sin)
      );
    end else begin : g_table64
      pnm_fft_table64 u_table (
        .index  (index),
        .cosine (table_cos),
        .sine   (table_sin)
      );
    end
  endgenerate

  always_ff @(posedge clk) begin
    if (en) begin
      if (edge_case) begin
        s2_cos <= EDGE;
        s2_sin <= EDGE;
      end else if (upper) begin
        s2_cos <= table_sin;
        s2_sin <= table_cos;
      end else begin
        s2_cos <= table_cos;
        s2_sin <= table_sin;
      end
      s2_quadrant <= s1_exponent[SIZE_BITS-1:SIZE_BITS-2];
    end
  end

  // Turn into the quadrant
  always_ff @(posedge clk) begin
    if (en) begin
      case (s2_quadrant)
        2'd0: begin
          cosine <= s2_cos;
          sine <= s2_sin;
        end
        2'd1: begin
          cosine <= 16'd0 - s2_sin;
          sine <= s2_cos;
        end
        2'd2: begin
          cosine <= 16'd0 - s2_cos;
          sine <= 16'd0 - s2_sin;
        end
        default: begin
          cosine <= s2_sin;
          sine <= 16'd0 - s2_cos;
        end
      endcase
    end
  end

  // Pass the frame flag along with the coefficient
  always_ff @(posedge clk) begin
    if (!rst_n || start) begin
      s1_frame <= 1'b0;
      s2_frame <= 1'b0;
      coef_frame <= 1'b0;
    end else if (en) begin
      s1_frame <= in_frame;
      s2_frame <= s1_frame;
      coef_frame <= s2_frame;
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
