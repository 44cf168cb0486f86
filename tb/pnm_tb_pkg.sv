// Testbench common definitions
`timescale 1ns/1ps

package pnm_tb_pkg;

  // Register map
  localparam logic [15:0] REG_ID             = 16'h0000;
  localparam logic [15:0] REG_CTRL           = 16'h0004;
  localparam logic [15:0] REG_AVERAGE        = 16'h0008;
  localparam logic [15:0] REG_SCALE          = 16'h000C;
  localparam logic [15:0] REG_STATUS         = 16'h0010;
  localparam logic [15:0] REG_IRQ_STATUS     = 16'h0014;
  localparam logic [15:0] REG_IRQ_ENABLE     = 16'h0018;
  localparam logic [15:0] REG_DROP_COUNT     = 16'h001C;
  localparam logic [15:0] REG_AVERAGE_COUNT  = 16'h0020;
  localparam logic [15:0] REG_OVERFLOW_COUNT = 16'h0024;
  localparam logic [15:0] HIST_BASE          = 16'h1000;
  localparam logic [15:0] TWIDDLE_BASE       = 16'h2000;
  localparam logic [15:0] WINDOW_BASE        = 16'h4000;

  localparam logic [31:0] ID_VALUE    = 32'h504E_4D01;
  localparam logic [31:0] SCALE_RESET = 32'h0007_0FFF;

  // CTRL fields
  localparam logic [31:0] CTRL_RUN        = 32'h01;
  localparam logic [31:0] CTRL_MODE       = 32'h02;
  localparam logic [31:0] CTRL_PASS       = 32'h04;
  localparam logic [31:0] CTRL_HIST_EN    = 32'h08;
  localparam logic [31:0] CTRL_HIST_CLEAR = 32'h10;

  // STATUS fields
  localparam logic [31:0] STATUS_BUSY        = 32'h01;
  localparam logic [31:0] STATUS_SWEEP       = 32'h02;
  localparam logic [31:0] STATUS_HIST_BUSY   = 32'h04;
  localparam logic [31:0] STATUS_CORE_RESET  = 32'h08;
  localparam logic [31:0] STATUS_ACTIVE_MODE = 32'h10;

  // IRQ fields
  localparam logic [31:0] IRQ_AVERAGE_DONE = 32'h1;
  localparam logic [31:0] IRQ_DROP         = 32'h2;
  localparam logic [31:0] IRQ_OVERFLOW     = 32'h4;
  localparam logic [31:0] IRQ_STOPPED      = 32'h8;

  // Responses; the AXI model marks a transfer lost to its own reset as ABORTED
  localparam logic [2:0] RESP_OKAY    = 3'd0;
  localparam logic [2:0] RESP_SLVERR  = 3'd2;
  localparam logic [2:0] RESP_DECERR  = 3'd3;
  localparam logic [2:0] RESP_ABORTED = 3'd4;
  localparam logic [2:0] RESP_PENDING = 3'd7;

  int errors = 0;
  logic [31:0] random_state = 32'h2545_F491;

  function automatic void fail(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
  endfunction

  // A hang ends the run at once
  function automatic void fatal(string message);
    errors++;
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $display("BENCH FAIL: stopped at a hang");
    $finish;
  endfunction

  function automatic void note(string message);
    $display("[%0.3f ns] %s", $realtime, message);
  endfunction

  function automatic string resp_name(logic [2:0] resp);
    case (resp)
      RESP_OKAY:    return "OKAY";
      3'd1:         return "EXOKAY";
      RESP_SLVERR:  return "SLVERR";
      RESP_DECERR:  return "DECERR";
      RESP_ABORTED: return "ABORTED";
      default:      return "PENDING";
    endcase
  endfunction

  // Hash and generator
  function automatic logic [31:0] mix32(logic [31:0] value);
    logic [31:0] x;
    x = value;
    x = x ^ (x >> 16);
    x = x * 32'h7FEB_352D;
    x = x ^ (x >> 15);
    x = x * 32'h846C_A68B;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic void seed_random(int seed);
    random_state = mix32(32'(seed) ^ 32'h9E37_79B9);
    if (random_state == 0)
      random_state = 32'h2545_F491;
  endfunction

  function automatic logic [31:0] random32();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random32() % 32'(high - low + 1));
  endfunction

  function automatic logic [9:0] bitrev10(logic [9:0] value);
    logic [9:0] r;
    for (int i = 0; i < 10; i++)
      r[i] = value[9 - i];
    return r;
  endfunction

  // Error power of one subcarrier; about one in sixteen is the largest value
  function automatic logic [23:0] subcarrier_power(int symbol, int index);
    logic [31:0] h;
    h = mix32(32'(symbol) * 32'd8192 + 32'(index) + 32'h5151_0000);
    if (h[31:28] == 4'd0)
      return 24'hFF_FFFF;
    return h[23:0];
  endfunction

  // Histogram bin of a 12-bit sample pair
  function automatic int hist_bin(logic [11:0] i, logic [11:0] q);
    int a;
    int b;
    int m;
    a = $signed(i);
    b = $signed(q);
    if (a < 0)
      a = -a;
    if (b < 0)
      b = -b;
    m = (a > b) ? a : b;
    if (m > 2047)
      m = 2047;
    return m >> 3;
  endfunction

endpackage
