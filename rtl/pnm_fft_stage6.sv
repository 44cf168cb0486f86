// FFT stage 6, 64-word delay in a 64x64 register file

module pnm_fft_stage6 #(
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
  logic          read;
  logic [5:0]    read_row;
  logic          write;
  logic [5:0]    write_row;
  logic [31:0]   write_data;
  logic [31:0]   read_data;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [63:0]   macro_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  // Add and subtract the sample pairs
  pnm_fft_butterfly #(
    .HALF   (64),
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
    .WORDS       (1),
    .ROWS        (64),
    .SLOTS       (4),
    .AHEAD       (3),
    .SINGLE_PORT (1'b0)
  ) u_control (
    .clk          (clk),
    .rst_n        (rst_n),
    .en           (en),
    .store        (store),
    .delayed      (delayed),
    .access       (),
    .access_write (),
    .access_row   (),
    .read         (read),
    .read_row     (read_row),
    .write        (write),
    .write_row    (write_row),
    .write_data   (write_data),
    .read_data    (read_data)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Keep one word in the low half of each row
  pnm_sram_rf_64x64 u_ram (
    .clk   (clk),
    .we    (write),
    .waddr (write_row),
    .wdata ({32'd0, write_data}),
    .wmask ({32'd0, 32'hFFFF_FFFF}),
    .re    (read),
    .raddr (read_row),
    .rdata (macro_rdata)
  );

  assign read_data = macro_rdata[31:0];

endmodule
