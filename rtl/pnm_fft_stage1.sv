// FFT stage 1, 2048-word delay in two 256x128 SRAMs

module pnm_fft_stage1 #(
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
  logic [7:0]    access_row;
  logic [255:0]  write_data;
  logic [255:0]  read_data;

  // Add and subtract the sample pairs
  pnm_fft_butterfly #(
    .HALF   (2048),
    .ROTATE (1'b1),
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
    .ROWS        (256),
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

  // Words 0 to 3 of a row go to the low macro, words 4 to 7 to the high one
  pnm_sram_256x128 u_ram_lo (
    .clk   (clk),
    .ce    (access),
    .we    (access_write),
    .addr  (access_row),
    .wdata (write_data[127:0]),
    .rdata (read_data[127:0])
  );

  pnm_sram_256x128 u_ram_hi (
    .clk   (clk),
    .ce    (access),
    .we    (access_write),
    .addr  (access_row),
    .wdata (write_data[255:128]),
    .rdata (read_data[255:128])
  );

endmodule
