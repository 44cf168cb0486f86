// FFT stage 3, 512-word delay in a 64x256 SRAM

module pnm_fft_stage3 #(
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

  logic [31:0]   store;
  logic [31:0]   delayed;
  logic          access;
  logic          access_write;
  logic [5:0]    access_row;
  logic [255:0]  write_data;
  logic [255:0]  read_data;

  // Add and subtract the sample pairs
  pnm_fft_butterfly #(
    .HALF   (512),
    .ROTATE (1'b0),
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

  // Delay the stored words in rows
  /* verilator lint_off PINCONNECTEMPTY */
  pnm_fft_delay_control #(
    .WORDS       (8),
    .ROWS        (64),
    .SLOTS       (2),
    .AHEAD       (3),
    .SINGLE_PORT (1'b1)
  ) u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .en           (en),
    .store        (store),
    .delayed      (delayed),
    .access       (access),
    .access_write (access_write),
    .access_row   (access_row),
    .read         (),
    .read_row     (),
    .write        (),
    .write_row    (),
    .write_data   (write_data),
    .read_data    (read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Keep the rows in the macro
  pnm_sram_64x256 u_ram (
    .clk   (clk),
    .ce    (access),
    .we    (access_write),
    .addr  (access_row),
    .wdata (write_data),
    .rdata (read_data)
  );

endmodule
