// Greisen-PNM spectrum and RxMER capture engine

module pnm
  import pnm_pkg::*;
(
  // clocks and resets
  input  logic                      clk_core,
  input  logic                      clk_axi,
  input  logic                      core_rst_n,
  input  logic                      axi_rst_n,

  // front end
  input  logic                      sample_valid,
  input  logic [SAMPLE_BITS-1:0]    sample_i,
  input  logic [SAMPLE_BITS-1:0]    sample_q,

  // OFDM demodulator
  input  logic                      rxmer_valid,
  output logic                      rxmer_ready,
  input  logic [RXMER_INDEX_BITS-1:0] rxmer_index,
  input  logic [POWER_BITS-1:0]     rxmer_power,
  input  logic                      rxmer_last,

  // capture DMA
  output logic                      result_valid,
  input  logic                      result_ready,
  output logic [BEAT_BITS-1:0]      result_data,
  output logic                      result_last,

  // control
  input  logic                      s_axi_awvalid,
  output logic                      s_axi_awready,
  input  logic [AXI_ADDR_BITS-1:0]  s_axi_awaddr,
  input  logic                      s_axi_wvalid,
  output logic                      s_axi_wready,
  input  logic [AXI_DATA_BITS-1:0]  s_axi_wdata,
  input  logic [3:0]                s_axi_wstrb,
  output logic                      s_axi_bvalid,
  input  logic                      s_axi_bready,
  output logic [1:0]                s_axi_bresp,
  input  logic                      s_axi_arvalid,
  output logic                      s_axi_arready,
  input  logic [AXI_ADDR_BITS-1:0]  s_axi_araddr,
  output logic                      s_axi_rvalid,
  input  logic                      s_axi_rready,
  output logic [AXI_DATA_BITS-1:0]  s_axi_rdata,
  output logic [1:0]                s_axi_rresp,
  output logic                      irq,

  // test
  input  logic                      scan_en,
  input  logic                      scan_mode,
  input  logic [SCAN_CHAINS-1:0]    scan_in,
  output logic [SCAN_CHAINS-1:0]    scan_out
);

  // reset leaves
  logic rst_input_n;
  logic rst_hist_n;
  logic rst_window_n;
  logic rst_fft_n;
  logic rst_mag_n;
  logic rst_acc_n;
  logic rst_bridge_n;
  logic rst_core_to_ctrl_n;
  logic rst_ctrl_n;
  logic rst_axi_to_bridge_n;

  // configuration from the control unit
  logic        cfg_run;
  logic        cfg_mode;
  logic        cfg_pass;
  logic [7:0]  cfg_average;
  logic [11:0] cfg_fft_shift;
  logic [3:0]  cfg_mag_shift;
  logic        cfg_hist_enable;
  logic        cfg_hist_clear;

  // status and events to the control unit
  logic engine_busy;
  logic engine_sweep;
  logic engine_mode;
  logic hist_busy;
  logic fft_overflow;
  logic acc_drop;
  logic acc_average_done;

  // RAM access ports
  logic                     hist_cfg_req;
  logic                     hist_cfg_write;
  logic [CFG_ADDR_BITS-1:0] hist_cfg_addr;
  logic [31:0]              hist_cfg_wdata;
  logic                     hist_cfg_ack;
  logic [31:0]              hist_cfg_rdata;
  logic                     fft_cfg_req;
  logic                     fft_cfg_write;
  logic [CFG_ADDR_BITS-1:0] fft_cfg_addr;
  logic [31:0]              fft_cfg_wdata;
  logic                     fft_cfg_ack;
  logic [31:0]              fft_cfg_rdata;
  logic                     window_cfg_req;
  logic                     window_cfg_write;
  logic [CFG_ADDR_BITS-1:0] window_cfg_addr;
  logic [31:0]              window_cfg_wdata;
  logic                     window_cfg_ack;
  logic [31:0]              window_cfg_rdata;

  // sample path
  logic                   in_valid;
  logic [SAMPLE_BITS-1:0] in_i;
  logic [SAMPLE_BITS-1:0] in_q;
  logic                   hist_valid;
  logic [7:0]             hist_bin;
  logic                   win_valid;
  logic [DATA_BITS-1:0]   win_re;
  logic [DATA_BITS-1:0]   win_im;
  logic                   win_frame_done;
  logic                   fft_valid;
  logic [DATA_BITS-1:0]   fft_re;
  logic [DATA_BITS-1:0]   fft_im;
  logic                   fft_first;
  logic                   fft_last;
  logic                   mag_valid;
  logic [POWER_BITS-1:0]  mag_power;
  logic                   mag_first;
  logic                   mag_last;

  // capture sequencing
  logic seq_start;
  logic seq_accept;
  logic seq_flush;
  logic fft_start;

  // Chains are stitched by the flow after placement; in RTL the outputs rest at zero.
  assign scan_out = '0;

  pnm_reset u_reset (
    .clk_core            (clk_core),
    .clk_axi             (clk_axi),
    .core_rst_n          (core_rst_n),
    .axi_rst_n           (axi_rst_n),
    .rst_input_n         (rst_input_n),
    .rst_hist_n          (rst_hist_n),
    .rst_window_n        (rst_window_n),
    .rst_fft_n           (rst_fft_n),
    .rst_mag_n           (rst_mag_n),
    .rst_acc_n           (rst_acc_n),
    .rst_bridge_n        (rst_bridge_n),
    .rst_core_to_ctrl_n  (rst_core_to_ctrl_n),
    .rst_ctrl_n          (rst_ctrl_n),
    .rst_axi_to_bridge_n (rst_axi_to_bridge_n)
  );

  pnm_ctrl u_ctrl (
    .clk_axi             (clk_axi),
    .clk_core            (clk_core),
    .rst_ctrl_n          (rst_ctrl_n),
    .rst_core_to_ctrl_n  (rst_core_to_ctrl_n),
    .rst_bridge_n        (rst_bridge_n),
    .rst_axi_to_bridge_n (rst_axi_to_bridge_n),
    .s_axi_awvalid       (s_axi_awvalid),
    .s_axi_awready       (s_axi_awready),
    .s_axi_awaddr        (s_axi_awaddr),
    .s_axi_wvalid        (s_axi_wvalid),
    .s_axi_wready        (s_axi_wready),
    .s_axi_wdata         (s_axi_wdata),
    .s_axi_wstrb         (s_axi_wstrb),
    .s_axi_bvalid        (s_axi_bvalid),
    .s_axi_bready        (s_axi_bready),
    .s_axi_bresp         (s_axi_bresp),
    .s_axi_arvalid       (s_axi_arvalid),
    .s_axi_arready       (s_axi_arready),
    .s_axi_araddr        (s_axi_araddr),
    .s_axi_rvalid        (s_axi_rvalid),
    .s_axi_rready        (s_axi_rready),
    .s_axi_rdata         (s_axi_rdata),
    .s_axi_rresp         (s_axi_rresp),
    .irq                 (irq),
    .cfg_run             (cfg_run),
    .cfg_mode            (cfg_mode),
    .cfg_pass            (cfg_pass),
    .cfg_average         (cfg_average),
    .cfg_fft_shift       (cfg_fft_shift),
    .cfg_mag_shift       (cfg_mag_shift),
    .cfg_hist_enable     (cfg_hist_enable),
    .cfg_hist_clear      (cfg_hist_clear),
    .engine_busy         (engine_busy),
    .engine_sweep        (engine_sweep),
    .engine_mode         (engine_mode),
    .hist_busy           (hist_busy),
    .fft_overflow        (fft_overflow),
    .acc_drop            (acc_drop),
    .acc_average_done    (acc_average_done),
    .hist_cfg_req        (hist_cfg_req),
    .hist_cfg_write      (hist_cfg_write),
    .hist_cfg_addr       (hist_cfg_addr),
    .hist_cfg_wdata      (hist_cfg_wdata),
    .hist_cfg_ack        (hist_cfg_ack),
    .hist_cfg_rdata      (hist_cfg_rdata),
    .fft_cfg_req         (fft_cfg_req),
    .fft_cfg_write       (fft_cfg_write),
    .fft_cfg_addr        (fft_cfg_addr),
    .fft_cfg_wdata       (fft_cfg_wdata),
    .fft_cfg_ack         (fft_cfg_ack),
    .fft_cfg_rdata       (fft_cfg_rdata),
    .window_cfg_req      (window_cfg_req),
    .window_cfg_write    (window_cfg_write),
    .window_cfg_addr     (window_cfg_addr),
    .window_cfg_wdata    (window_cfg_wdata),
    .window_cfg_ack      (window_cfg_ack),
    .window_cfg_rdata    (window_cfg_rdata)
  );

  pnm_input u_input (
    .clk          (clk_core),
    .rst_n        (rst_input_n),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q),
    .in_valid     (in_valid),
    .in_i         (in_i),
    .in_q         (in_q),
    .hist_valid   (hist_valid),
    .hist_bin     (hist_bin)
  );

  pnm_hist u_hist (
    .clk       (clk_core),
    .rst_n     (rst_hist_n),
    .enable    (cfg_hist_enable),
    .clear     (cfg_hist_clear),
    .busy      (hist_busy),
    .in_valid  (hist_valid),
    .in_bin    (hist_bin),
    .cfg_req   (hist_cfg_req),
    .cfg_write (hist_cfg_write),
    .cfg_addr  (hist_cfg_addr),
    .cfg_wdata (hist_cfg_wdata),
    .cfg_ack   (hist_cfg_ack),
    .cfg_rdata (hist_cfg_rdata)
  );

  pnm_window u_window (
    .clk            (clk_core),
    .rst_n          (rst_window_n),
    .in_valid       (in_valid),
    .in_i           (in_i),
    .in_q           (in_q),
    .seq_start      (seq_start),
    .seq_accept     (seq_accept),
    .seq_flush      (seq_flush),
    .win_frame_done (win_frame_done),
    .win_valid      (win_valid),
    .win_re         (win_re),
    .win_im         (win_im),
    .cfg_req        (window_cfg_req),
    .cfg_write      (window_cfg_write),
    .cfg_addr       (window_cfg_addr),
    .cfg_wdata      (window_cfg_wdata),
    .cfg_ack        (window_cfg_ack),
    .cfg_rdata      (window_cfg_rdata)
  );

  pnm_fft u_fft (
    .clk       (clk_core),
    .rst_n     (rst_fft_n),
    .start     (fft_start),
    .shift     (cfg_fft_shift),
    .in_valid  (win_valid),
    .in_re     (win_re),
    .in_im     (win_im),
    .out_valid (fft_valid),
    .out_re    (fft_re),
    .out_im    (fft_im),
    .out_first (fft_first),
    .out_last  (fft_last),
    .overflow  (fft_overflow),
    .cfg_req   (fft_cfg_req),
    .cfg_write (fft_cfg_write),
    .cfg_addr  (fft_cfg_addr),
    .cfg_wdata (fft_cfg_wdata),
    .cfg_ack   (fft_cfg_ack),
    .cfg_rdata (fft_cfg_rdata)
  );

  pnm_mag u_mag (
    .clk       (clk_core),
    .rst_n     (rst_mag_n),
    .shift     (cfg_mag_shift),
    .fft_valid (fft_valid),
    .fft_re    (fft_re),
    .fft_im    (fft_im),
    .fft_first (fft_first),
    .fft_last  (fft_last),
    .mag_valid (mag_valid),
    .mag_power (mag_power),
    .mag_first (mag_first),
    .mag_last  (mag_last)
  );

  pnm_acc u_acc (
    .clk              (clk_core),
    .rst_n            (rst_acc_n),
    .cfg_run          (cfg_run),
    .cfg_mode         (cfg_mode),
    .cfg_pass         (cfg_pass),
    .cfg_average      (cfg_average),
    .mag_valid        (mag_valid),
    .mag_power        (mag_power),
    .mag_first        (mag_first),
    .mag_last         (mag_last),
    .seq_start        (seq_start),
    .seq_accept       (seq_accept),
    .seq_flush        (seq_flush),
    .win_frame_done   (win_frame_done),
    .fft_start        (fft_start),
    .rxmer_valid      (rxmer_valid),
    .rxmer_ready      (rxmer_ready),
    .rxmer_index      (rxmer_index),
    .rxmer_power      (rxmer_power),
    .rxmer_last       (rxmer_last),
    .result_valid     (result_valid),
    .result_ready     (result_ready),
    .result_data      (result_data),
    .result_last      (result_last),
    .engine_busy      (engine_busy),
    .engine_sweep     (engine_sweep),
    .engine_mode      (engine_mode),
    .acc_drop         (acc_drop),
    .acc_average_done (acc_average_done)
  );

endmodule
