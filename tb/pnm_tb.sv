// Greisen-PNM top-level testbench
`timescale 1ns/1ps

module pnm_tb;
  import pnm_tb_pkg::*;

  // Clocks
  real period_ns = 0.941;
  real low_ns = 0.471;
  real high_ns = 0.470;
  logic clk_core;
  logic clk_axi;

  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 0.941;
    low_ns = $floor(period_ns * 500.0 + 0.5) / 1000.0;
    high_ns = period_ns - low_ns;
    clk_core = 1'b0;
    clk_axi = 1'b0;
    forever begin
      #(low_ns);
      clk_core = 1'b1;
      clk_axi = ~clk_axi;
      #(high_ns);
      clk_core = 1'b0;
    end
  end

  // Resets
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;

  // Assertions judge only once the core reset has acted
  // From a random start the design's state means nothing until the reset
  // has reached every unit, and an assertion could fire at time zero. The
  // resets start low and the assertions are switched on when the bench first
  // releases the core reset: by then every leaf reset of the core has been
  // low for at least 20 core cycles, and each unit's pipeline holds its
  // reset state. Later resets are judged by each assertion's disable iff.
  initial begin
    $assertoff;
    @(posedge core_rst_n);
    $asserton;
  end

  // Ports
  logic         sample_valid;
  logic [11:0]  sample_i;
  logic [11:0]  sample_q;
  logic         rxmer_valid;
  logic         rxmer_ready;
  logic [12:0]  rxmer_index;
  logic [23:0]  rxmer_power;
  logic         rxmer_last;
  logic         result_valid;
  logic         result_ready;
  logic [127:0] result_data;
  logic         result_last;
  logic         s_axi_awvalid;
  logic         s_axi_awready;
  logic [15:0]  s_axi_awaddr;
  logic         s_axi_wvalid;
  logic         s_axi_wready;
  logic [31:0]  s_axi_wdata;
  logic [3:0]   s_axi_wstrb;
  logic         s_axi_bvalid;
  logic         s_axi_bready;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arvalid;
  logic         s_axi_arready;
  logic [15:0]  s_axi_araddr;
  logic         s_axi_rvalid;
  logic         s_axi_rready;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;
  logic [7:0]   scan_out;

  pnm dut (
    .clk_core      (clk_core),
    .clk_axi       (clk_axi),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .sample_valid  (sample_valid),
    .sample_i      (sample_i),
    .sample_q      (sample_q),
    .rxmer_valid   (rxmer_valid),
    .rxmer_ready   (rxmer_ready),
    .rxmer_index   (rxmer_index),
    .rxmer_power   (rxmer_power),
    .rxmer_last    (rxmer_last),
    .result_valid  (result_valid),
    .result_ready  (result_ready),
    .result_data   (result_data),
    .result_last   (result_last),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'h00),
    .scan_out      (scan_out)
  );

  pnm_tb_axi u_axi (
    .clk_axi       (clk_axi),
    .clk_core      (clk_core),
    .axi_rst_n     (axi_rst_n),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .irq           (irq)
  );

  pnm_tb_dma u_dma (
    .clk_core     (clk_core),
    .core_rst_n   (core_rst_n),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last)
  );

  pnm_tb_demod u_demod (
    .clk_core    (clk_core),
    .core_rst_n  (core_rst_n),
    .rxmer_valid (rxmer_valid),
    .rxmer_ready (rxmer_ready),
    .rxmer_index (rxmer_index),
    .rxmer_power (rxmer_power),
    .rxmer_last  (rxmer_last)
  );

  pnm_tb_source u_source (
    .clk_core     (clk_core),
    .sample_valid (sample_valid),
    .sample_i     (sample_i),
    .sample_q     (sample_q)
  );

  // Run state
  string test_name = "workload";
  string case_root = "tests/cases";
  int seed = 1;
  longint cycle = 0;

  always @(posedge clk_core)
    cycle = cycle + 1;

  // Memory images and the loaded case
  logic [15:0] coef [2048];
  logic [31:0] twiddle [512];
  logic [23:0] power [65536];
  logic [31:0] case_config [128];
  logic [31:0] hist_case [256];
  logic [31:0] hist_model [256];
  string case_name = "";
  int case_frames = 1;
  logic [11:0] case_fft_shift = 12'hFFF;
  logic [3:0] case_mag_shift = 4'd7;

  // Register shadow and expected core counters
  logic [31:0] ctrl_shadow = 32'h0;
  int average_count_expected = 0;
  int drop_count_expected = 0;
  logic overflow_seen = 1'b0;
  int symbol_serial = 1;
  // Order of the counted symbols of an RxMER capture; 3 takes the three orders in turn
  int symbol_order = 0;

  // Stop at the twentieth error
  always @(negedge clk_core)
    if (errors >= 20) begin
      $display("BENCH FAIL: stopped after %0d errors", errors);
      $finish;
    end

  // Watchdog
  initial begin
    longint limit_cycles;
    real period;
    if (!$value$plusargs("watchdog=%d", limit_cycles))
      limit_cycles = 800000;
    if (!$value$plusargs("period_ns=%f", period))
      period = 0.941;
    #(real'(limit_cycles) * period);
    fail($sformatf("watchdog: run not finished after %0d cycles", limit_cycles));
    $display("BENCH FAIL");
    $finish;
  end

  // Edges of the last write response and of the last nonzero sample at the pins
  realtime response_ns = 0.0;
  realtime impulse_ns = 0.0;

  always @(posedge clk_axi)
    if (s_axi_bvalid && s_axi_bready)
      response_ns = $realtime;

  always @(posedge clk_core)
    if (sample_valid && (sample_i != 12'h0 || sample_q != 12'h0))
      impulse_ns = $realtime;

  // Beat recorder beside the scoreboard
  // It keeps whole averages, so that a test can judge a frame against more
  // than one allowed result once it knows the timing of its inputs.
  logic record_beats = 1'b0;
  logic [31:0] recorded [16][4096];
  int recorded_averages = 0;
  int recorded_beat = 0;
  int recorded_last_errors = 0;

  always @(posedge clk_core)
    if (record_beats && result_valid && result_ready) begin
      logic [9:0] row;
      row = bitrev10(10'(recorded_beat));
      for (int lane = 0; lane < 4; lane++)
        recorded[recorded_averages % 16][int'(row) + 1024 * lane] = result_data[32 * lane +: 32];
      if (result_last != (recorded_beat == 1023))
        recorded_last_errors++;
      if (result_last || recorded_beat == 1023) begin
        recorded_averages++;
        recorded_beat = 0;
      end else
        recorded_beat++;
    end

  // Results of the hazard tests
  int read_order_wrong = 0;
  int window_impulse [8];
  int window_trials = 0;
  int window_wrong = 0;
  string window_covered = "";

  // Test procedures
  class bench;

    // Waits

    static task cycles(input int count);
      repeat (count) @(negedge clk_core);
    endtask

    // Register access

    static task axi_write(input logic [15:0] addr, input logic [31:0] data, input logic [2:0] want, input string what);
      logic [2:0] resp;
      u_axi.write(addr, data, 4'hF, resp);
      if (resp != want)
        fail($sformatf("%s: write %h to %h answered %s, expected %s", what, data, addr, resp_name(resp), resp_name(want)));
    endtask

    static task axi_read(input logic [15:0] addr, output logic [31:0] data, input logic [2:0] want, input string what);
      logic [2:0] resp;
      u_axi.read(addr, data, resp);
      if (resp != want)
        fail($sformatf("%s: read of %h answered %s, expected %s", what, addr, resp_name(resp), resp_name(want)));
      else if (resp != RESP_OKAY && data != 32'h0)
        fail($sformatf("%s: read of %h answered %s with data %h", what, addr, resp_name(resp), data));
    endtask

    static task write_ok(input logic [15:0] addr, input logic [31:0] data);
      axi_write(addr, data, RESP_OKAY, "register write");
    endtask

    static task read_ok(input logic [15:0] addr, output logic [31:0] data);
      axi_read(addr, data, RESP_OKAY, "register read");
    endtask

    static task expect_read(input logic [15:0] addr, input logic [31:0] want, input logic [31:0] mask, input string what);
      logic [31:0] data;
      axi_read(addr, data, RESP_OKAY, what);
      if ((data & mask) != (want & mask))
        fail($sformatf("%s: read of %h gave %h, expected %h (mask %h)", what, addr, data, want, mask));
    endtask

    static task write_ctrl(input logic [31:0] value);
      ctrl_shadow = value & 32'hF;
      write_ok(REG_CTRL, value);
    endtask

    static task wait_status(input logic [31:0] mask, input logic [31:0] value, input int timeout_cycles,
                            input string what, output logic [31:0] status);
      longint deadline;
      logic [2:0] resp;
      logic done;
      deadline = cycle + longint'(timeout_cycles);
      done = 1'b0;
      while (!done) begin
        u_axi.read(REG_STATUS, status, resp);
        // STATUS answers OKAY at any time, in a core reset too
        if (resp != RESP_OKAY) begin
          fail($sformatf("%s: STATUS read answered %s", what, resp_name(resp)));
          done = 1'b1;
        end else if (resp == RESP_OKAY && (status & mask) == value)
          done = 1'b1;
        else if (cycle > deadline) begin
          fatal($sformatf("%s: STATUS %h (%s) did not reach %h under mask %h in %0d cycles",
                         what, status, resp_name(resp), value, mask, timeout_cycles));
          done = 1'b1;
        end else
          cycles(8);
      end
    endtask

    static task wait_irq(input logic [31:0] bits, input int timeout_cycles, input string what);
      longint deadline;
      logic [31:0] value;
      logic [2:0] resp;
      logic done;
      deadline = cycle + longint'(timeout_cycles);
      done = 1'b0;
      while (!done) begin
        u_axi.read(REG_IRQ_STATUS, value, resp);
        if (resp != RESP_OKAY) begin
          fail($sformatf("%s: IRQ_STATUS read answered %s", what, resp_name(resp)));
          done = 1'b1;
        end else if ((value & bits) == bits)
          done = 1'b1;
        else if (cycle > deadline) begin
          fatal($sformatf("%s: IRQ_STATUS %h never showed %h in %0d cycles", what, value, bits, timeout_cycles));
          done = 1'b1;
        end else
          cycles(8);
      end
    endtask

    // Resets

    static function void note_core_reset();
      u_source.counting = 1'b0;
      ctrl_shadow = ctrl_shadow & ~(CTRL_RUN | CTRL_HIST_EN);
      average_count_expected = 0;
      drop_count_expected = 0;
      overflow_seen = 1'b0;
    endfunction

    static function void note_axi_reset();
      u_source.counting = 1'b0;
      ctrl_shadow = 32'h0;
    endfunction

    // Hold core_rst_n low for length cycles; the follow-up read starts in the first cycle after
    static task core_reset_pulse(input int length, input logic follow, input logic [15:0] follow_addr,
                                 output int follow_ticket);
      follow_ticket = -1;
      @(posedge clk_core);
      core_rst_n <= 1'b0;
      note_core_reset();
      repeat (length - 1) @(posedge clk_core);
      @(negedge clk_core);
      if (follow)
        follow_ticket = u_axi.post_read(follow_addr);
      @(posedge clk_core);
      core_rst_n <= 1'b1;
      @(negedge clk_core);
    endtask

    // Hold axi_rst_n low for length clk_axi cycles, optionally with core_rst_n over the same cycles
    static task axi_reset_pulse(input int length, input logic with_core, input logic follow,
                                input logic [15:0] follow_addr, output int follow_ticket);
      follow_ticket = -1;
      @(posedge clk_axi);
      axi_rst_n <= 1'b0;
      note_axi_reset();
      if (with_core) begin
        core_rst_n <= 1'b0;
        note_core_reset();
      end
      repeat (length - 1) @(posedge clk_axi);
      @(negedge clk_core);
      if (follow)
        follow_ticket = u_axi.post_read(follow_addr);
      @(posedge clk_axi);
      axi_rst_n <= 1'b1;
      if (with_core)
        core_rst_n <= 1'b1;
      @(negedge clk_core);
    endtask

    // Start-up and memory loads

    static task startup();
      logic [31:0] status;
      core_rst_n = 1'b0;
      axi_rst_n = 1'b0;
      note("reset");
      repeat (12) @(posedge clk_core);
      u_axi.active = 1'b1;
      u_dma.active = 1'b1;
      u_demod.active = 1'b1;
      repeat (12) @(posedge clk_core);
      @(posedge clk_axi);
      core_rst_n <= 1'b1;
      axi_rst_n <= 1'b1;
      note_axi_reset();
      note_core_reset();
      cycles(16);
      expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after reset");
    endtask

    static task wait_engine_idle(input string what);
      logic [31:0] status;
      wait_status(STATUS_BUSY | STATUS_SWEEP | STATUS_CORE_RESET | STATUS_HIST_BUSY, 32'h0, 12000, what, status);
    endtask

    static task load_window();
      int first;
      int bad;
      $readmemh({case_root, "/coef.hex"}, coef);
      first = u_axi.write_posted;
      for (int k = 0; k < 2048; k++)
        void'(u_axi.post_write(WINDOW_BASE + 16'(4 * k), {16'h0, coef[k]}));
      u_axi.wait_idle();
      bad = 0;
      for (int t = first; t < first + 2048; t++)
        if (u_axi.write_resp[t % 4096] != RESP_OKAY)
          bad++;
      if (bad != 0)
        fail($sformatf("window load: %0d of 2048 writes not OKAY", bad));
      for (int j = 0; j < 6; j++) begin
        int k;
        k = random_range(0, 2047);
        expect_read(WINDOW_BASE + 16'(4 * k), {16'h0, coef[k]}, 32'hFFFF_FFFF, "window read-back");
      end
      note("window loaded");
    endtask

    static task load_twiddle();
      int first;
      int bad;
      $readmemh({case_root, "/twiddle.hex"}, twiddle);

      // Write from the top entry down, so that each odd entry is written before its even neighbour
      first = u_axi.write_posted;
      for (int r = 511; r >= 0; r--)
        void'(u_axi.post_write(TWIDDLE_BASE + 16'(4 * r), twiddle[r]));
      u_axi.wait_idle();
      bad = 0;
      for (int t = first; t < first + 512; t++)
        if (u_axi.write_resp[t % 4096] != RESP_OKAY)
          bad++;
      if (bad != 0)
        fail($sformatf("twiddle load: %0d of 512 writes not OKAY", bad));

      // Read back every entry
      first = u_axi.read_posted;
      for (int r = 0; r < 512; r++)
        void'(u_axi.post_read(TWIDDLE_BASE + 16'(4 * r)));
      u_axi.wait_idle();
      bad = 0;
      for (int r = 0; r < 512; r++)
        if (u_axi.read_resp[(first + r) % 4096] != RESP_OKAY || u_axi.read_data[(first + r) % 4096] != twiddle[r]) begin
          if (bad < 4)
            fail($sformatf("twiddle read-back: entry %0d is %s %h, loaded %h", r,
                           resp_name(u_axi.read_resp[(first + r) % 4096]), u_axi.read_data[(first + r) % 4096], twiddle[r]));
          bad++;
        end
      note("twiddle loaded and read back");
    endtask

    static task load_rams();
      load_window();
      wait_engine_idle("clear sweep after reset");
      load_twiddle();
    endtask

    static task load_case(input string name);
      string dir;
      dir = {case_root, "/", name};
      for (int i = 0; i < 128; i++)
        case_config[i] = 32'h0;
      $readmemh({dir, "/config.hex"}, case_config);
      case_name = name;
      case_fft_shift = case_config[0][11:0];
      case_mag_shift = case_config[1][3:0];
      case_frames = int'(case_config[2]);
      if (case_frames < 1 || case_frames > 16) begin
        fail($sformatf("case %s: %0d frames in config.hex", name, case_frames));
        case_frames = 1;
      end
      u_source.load({dir, "/samples.hex"}, case_frames);
      $readmemh({dir, "/power.hex"}, power, 0, case_frames * 4096 - 1);
      $readmemh({dir, "/hist.hex"}, hist_case);
      write_ok(REG_SCALE, {12'h0, case_mag_shift, 4'h0, case_fft_shift});
      note($sformatf("case %s: %0d frames, fft_shift %h, mag_shift %0d, overflow %0d",
                     name, case_frames, case_fft_shift, case_mag_shift, case_config[3][0]));
    endtask

    static function logic frames_overflow(int first, int count);
      logic any;
      any = 1'b0;
      for (int f = first; f < first + count; f++)
        any = any | case_config[4 + (f % case_frames)][0];
      return any;
    endfunction

    // Expected results

    static function int expect_spectrum(int n, int frames, int first);
      int averages;
      int slot;
      int f;
      averages = frames / n;
      for (int a = 0; a < averages; a++) begin
        slot = u_dma.new_average();
        for (int j = 0; j < n; j++) begin
          f = (first + a * n + j) % case_frames;
          for (int b = 0; b < 4096; b++)
            u_dma.add_bin(slot, b, {8'h0, power[f * 4096 + b]});
        end
        u_dma.push_average();
      end
      return averages;
    endfunction

    static function void expect_rxmer(int n, int averages, int pass, int limit, int first_id);
      int slot;
      int id;
      for (int a = 0; a < averages; a++) begin
        slot = u_dma.new_average();
        for (int j = 0; j < n; j++) begin
          id = first_id + a * n + j;
          for (int index = 4096 * pass; index < 4096 * pass + 4096 && index < limit; index++)
            u_dma.add_bin(slot, index - 4096 * pass, {8'h0, subcarrier_power(id, index)});
        end
        u_dma.push_average();
      end
    endfunction

    // Captures

    // Write CTRL to start a capture; with change set, a running capture stops first
    static task start_capture(input logic [31:0] ctrl, input logic change, input string what);
      logic [31:0] status;
      logic rxmer;
      rxmer = ctrl[1];
      if (change)
        write_ok(REG_IRQ_STATUS, 32'hF);
      write_ctrl(ctrl | (ctrl_shadow & CTRL_HIST_EN));
      if (change) begin
        wait_irq(IRQ_STOPPED, 80000, what);
        wait_status(STATUS_BUSY | STATUS_ACTIVE_MODE, STATUS_BUSY | (rxmer ? STATUS_ACTIVE_MODE : 32'h0), 8000, what, status);
        write_ok(REG_IRQ_STATUS, 32'hF);
      end else if (!rxmer) begin
        cycles(33);
        axi_read(REG_STATUS, status, RESP_OKAY, what);
        if (!status[0])
          fail($sformatf("%s: STATUS.BUSY not set 33 cycles after the RUN write (STATUS %h)", what, status));
        if (status[4])
          fail($sformatf("%s: STATUS.ACTIVE_MODE %0d in spectrum mode", what, status[4]));
      end else
        wait_status(STATUS_BUSY | STATUS_ACTIVE_MODE, STATUS_BUSY | STATUS_ACTIVE_MODE, 200, what, status);
      if (rxmer)
        wait_status(STATUS_SWEEP, 32'h0, 8000, what, status);
    endtask

    static task stop_capture(input int timeout_cycles, input string what);
      logic [31:0] status;
      write_ctrl(ctrl_shadow & CTRL_HIST_EN);
      wait_status(STATUS_BUSY, 32'h0, timeout_cycles, what, status);
    endtask

    // Counters and interrupt bits after a capture that has stopped
    static task finish_capture(input int averages, input logic overflow, input string what);
      logic [31:0] value;
      average_count_expected = average_count_expected + averages;
      overflow_seen = overflow_seen | overflow;
      expect_read(REG_AVERAGE_COUNT, 32'(average_count_expected), 32'hFFFF_FFFF, {what, ": AVERAGE_COUNT"});
      expect_read(REG_DROP_COUNT, 32'(drop_count_expected), 32'hFFFF_FFFF, {what, ": DROP_COUNT"});
      read_ok(REG_OVERFLOW_COUNT, value);
      if (overflow_seen && value == 32'h0)
        fail($sformatf("%s: OVERFLOW_COUNT is 0 after a case that overflows", what));
      if (!overflow_seen && value != 32'h0)
        fail($sformatf("%s: OVERFLOW_COUNT is %0d without an overflow", what, value));
      read_ok(REG_IRQ_STATUS, value);
      if (value[0] != (averages > 0))
        fail($sformatf("%s: IRQ_STATUS.AVERAGE_DONE %0d after %0d averages", what, value[0], averages));
      if (value[1])
        fail($sformatf("%s: IRQ_STATUS.DROP set", what));
      if (value[2] != overflow)
        fail($sformatf("%s: IRQ_STATUS.OVERFLOW %0d, expected %0d", what, value[2], overflow));
      if (!value[3])
        fail($sformatf("%s: IRQ_STATUS.STOPPED not set after the stop", what));
      write_ok(REG_IRQ_STATUS, 32'hF);
      expect_read(REG_IRQ_STATUS, 32'h0, 32'hF, {what, ": IRQ_STATUS after clearing"});
      note($sformatf("%s: %0d averages checked", what, averages));
    endtask

    // Spectrum capture of frames first .. first+frames-1, averages of n, checked beat by beat
    static task spectrum_capture(input int n, input int frames, input int first, input int gaps, input string what);
      int averages;
      write_ok(REG_AVERAGE, 32'(n - 1));
      write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN, 1'b0, what);
      averages = expect_spectrum(n, frames, first);
      u_source.start_frames(first, frames, gaps, n);
      u_source.wait_idle(frames * 4096 * 12 + 2000, what);
      stop_capture(60000, what);
      u_dma.wait_done(40000, what);
      finish_capture(averages, frames_overflow(first, frames), what);
    endtask

    // RxMER capture: a part symbol that is discarded, then averages of n symbols
    static task rxmer_capture(input int n, input int averages, input int pass, input int limit,
                              input int discard_from, input logic change, input string what);
      int id;
      write_ok(REG_AVERAGE, 32'(n - 1));
      if (!change)
        write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN | CTRL_MODE | (pass != 0 ? CTRL_PASS : 32'h0), change, what);
      id = symbol_serial;
      symbol_serial = symbol_serial + 1 + n * averages;
      expect_rxmer(n, averages, pass, limit, id + 1);
      void'(u_demod.post_symbol(discard_from, limit, id));
      for (int s = 0; s < n * averages; s++)
        void'(u_demod.post_symbol(0, limit, id + 1 + s, symbol_order == 3 ? s % 3 : symbol_order));
      u_demod.wait_idle((n * averages + 1) * (limit * 4 + 12000), what);
      u_dma.wait_done(40000, what);
    endtask

    // Histogram

    static task hist_enable(input logic on);
      // Keep samples away from the edge, which counts them freely
      cycles(20);
      write_ctrl(on ? (ctrl_shadow | CTRL_HIST_EN) : (ctrl_shadow & ~CTRL_HIST_EN));
      cycles(20);
      u_source.counting = on;
    endtask

    static task hist_clear(input string what);
      logic [31:0] status;
      write_ctrl((ctrl_shadow & ~CTRL_HIST_EN) | CTRL_HIST_CLEAR);
      wait_status(STATUS_HIST_BUSY, 32'h0, 2000, what, status);
      u_source.clear_expected();
    endtask

    static task hist_check(input logic against_case, input string what);
      int first;
      int bad;
      logic [31:0] got;
      first = u_axi.read_posted;
      for (int k = 0; k < 256; k++)
        void'(u_axi.post_read(HIST_BASE + 16'(4 * k)));
      u_axi.wait_idle();
      bad = 0;
      for (int k = 0; k < 256; k++) begin
        got = u_axi.read_data[(first + k) % 4096];
        if (u_axi.read_resp[(first + k) % 4096] != RESP_OKAY) begin
          fail($sformatf("%s: HIST[%0d] read answered %s", what, k, resp_name(u_axi.read_resp[(first + k) % 4096])));
          bad++;
        end else if (got != u_source.hist_expected[k]) begin
          if (bad < 4)
            fail($sformatf("%s: HIST[%0d] is %0d, expected %0d", what, k, got, u_source.hist_expected[k]));
          bad++;
        end
        if (against_case && u_source.hist_expected[k] != hist_case[k]) begin
          fail($sformatf("%s: bench count %0d of bin %0d differs from hist.hex %0d", what,
                         u_source.hist_expected[k], k, hist_case[k]));
          bad++;
        end
      end
      if (bad == 0)
        note($sformatf("%s: 256 histogram counts checked", what));
    endtask

    // Sample pair whose histogram bin is bin
    static function logic [23:0] sample_in_bin(int bin);
      int amplitude;
      int other;
      logic [11:0] larger;
      logic [11:0] smaller;
      amplitude = bin * 8 + random_range(0, 7);
      if (bin == 255 && random32() % 4 == 0)
        larger = 12'h800;
      else
        larger = (random32() % 2 == 0) ? 12'(amplitude) : 12'(-amplitude);
      other = random_range(0, amplitude);
      smaller = (random32() % 2 == 0) ? 12'(other) : 12'(-other);
      if (random32() % 2 == 0)
        return {larger, smaller};
      return {smaller, larger};
    endfunction

    static function void pattern_bins(int a, int b, int c, int d, int e, int count, logic idle);
      int list [5];
      list[0] = a;
      list[1] = b;
      list[2] = c;
      list[3] = d;
      list[4] = e;
      for (int j = 0; j < count; j++) begin
        logic [23:0] s;
        if (list[j % 5] < 0)
          u_source.add_pattern(1'b0, 12'h0, 12'h0);
        else begin
          s = sample_in_bin(list[j % 5]);
          u_source.add_pattern(1'b1, s[23:12], s[11:0]);
        end
      end
      if (idle)
        for (int j = 0; j < 3; j++)
          u_source.add_pattern(1'b0, 12'h0, 12'h0);
    endfunction

    // Tests

    static task test_workload();
      int base;
      int averages;
      int id;
      int first_symbol;
      longint span;
      longint worst;
      logic [31:0] value;
      startup();
      load_rams();
      load_case("noise");
      hist_clear("workload");
      hist_enable(1'b1);

      // Spectrum: nine frames, averages of two, valid every cycle, DMA always ready
      write_ok(REG_AVERAGE, 32'd1);
      write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN, 1'b0, "workload spectrum");
      base = u_dma.expect_pushed;
      averages = expect_spectrum(2, 9, 0);
      u_source.start_frames(0, 9, 0, 2);
      u_source.wait_idle(9 * 4096 + 2000, "workload spectrum");
      stop_capture(60000, "workload spectrum");
      u_dma.wait_done(40000, "workload spectrum");
      finish_capture(averages, frames_overflow(0, 9), "workload spectrum");

      // Averages 0 to 2 drain while input flows; average 3 ends in the flush of the stop
      worst = 0;
      for (int a = base; a < base + 2; a++) begin
        span = u_dma.last_cycle[a + 1] - u_dma.last_cycle[a];
        note($sformatf("last beats of averages %0d and %0d are %0d cycles apart", a - base, a - base + 1, span));
        if (span > worst)
          worst = span;
      end
      if (worst % 2 == 0)
        $display("FIGURE spectrum_cycles %0d", worst / 2);
      else
        $display("FIGURE spectrum_cycles %0d.5", worst / 2);

      // RxMER burst: the demodulator offers a subcarrier every cycle while samples keep coming
      u_source.mode = 3;
      u_demod.gap_mode = 0;
      first_symbol = u_demod.symbols_posted + 1;
      rxmer_capture(2, 1, 0, 4096, 4000, 1'b0, "workload rxmer");
      stop_capture(20000, "workload rxmer");
      finish_capture(1, 1'b0, "workload rxmer");
      worst = 0;
      for (int s = first_symbol; s < first_symbol + 2; s++) begin
        span = u_demod.last_accept[s] - u_demod.first_accept[s];
        if (span > worst)
          worst = span;
      end
      if (worst % 4095 == 0)
        $display("FIGURE rxmer_cycles %0d", worst / 4095);
      else
        $display("FIGURE rxmer_cycles %0.3f", real'(worst) / 4095.0);

      // Histogram of every sample sent
      u_source.mode = 0;
      hist_enable(1'b0);
      hist_check(1'b0, "workload histogram");
    endtask

    static task test_average();
      startup();
      load_rams();

      // One spectrum per average, valid every other cycle, DMA toggling
      load_case("tones");
      u_dma.ready_mode = 1;
      u_axi.bready_mode = 1;
      u_axi.rready_mode = 2;
      u_axi.skew_mode = 1;
      spectrum_capture(1, 3, 0, 1, "N=1 valid every other cycle");

      // Four per average, random gaps, DMA ready one cycle after valid; AVERAGE written while running
      load_case("noise");
      u_dma.ready_mode = 2;
      write_ok(REG_AVERAGE, 32'd3);
      write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN, 1'b0, "N=4 random gaps");
      write_ok(REG_AVERAGE, 32'd0);
      begin
        int averages;
        averages = expect_spectrum(4, 5, 0);
        u_source.start_frames(0, 5, 2, 4);
        u_source.wait_idle(5 * 4096 * 4, "N=4 random gaps");
        stop_capture(60000, "N=4 random gaps");
        u_dma.wait_done(40000, "N=4 random gaps");
        finish_capture(averages, frames_overflow(0, 5), "N=4 random gaps");
      end

      // Two per average, gaps only in the first spectrum of each average
      u_dma.ready_mode = 3;
      u_axi.bready_mode = 3;
      u_axi.rready_mode = 3;
      spectrum_capture(2, 4, 1, 3, "N=2 gaps in first spectra");
    endtask

    static task test_gaps();
      startup();
      load_rams();
      load_case("noise");
      u_dma.ready_mode = 3;
      u_axi.skew_mode = 1;
      u_axi.bready_mode = 3;
      u_axi.rready_mode = 3;
      spectrum_capture(2, 4, random_range(0, 7), 4, "N=2 bursts of valid");
      spectrum_capture(1, 2, random_range(0, 7), 2, "N=1 random gaps");
      spectrum_capture(2, 4, random_range(0, 7), 3, "N=2 gaps in first spectra");
    endtask

    // The model's RxMER stream in one pass, checked against the bench's sums and the model's beats
    static task rxmer_stream(input int pass, input string what);
      logic [31:0] stream_config [4];
      logic [127:0] model_beats [8192];
      logic [37:0] word;
      int n;
      int count;
      int model_averages;
      int symbols;
      int averages;
      int slot;
      int symbol;
      int bad;
      for (int j = 0; j < 4; j++)
        stream_config[j] = 32'h0;
      $readmemh({case_root, "/rxmer/config.hex"}, stream_config);
      n = int'(stream_config[0]) + 1;
      count = int'(stream_config[1]);
      model_averages = int'(stream_config[2]);
      if (count < 1 || count > 8192 || model_averages < 1 || model_averages > 8) begin
        fail($sformatf("%s: rxmer/config.hex gives %0d subcarriers and %0d averages", what, count, model_averages));
        return;
      end
      u_demod.load_stream({case_root, "/rxmer/stream.hex"}, count);
      $readmemh($sformatf("%s/rxmer/result_pass%0d.hex", case_root, pass), model_beats, 0, 1024 * model_averages - 1);

      // Symbols after the first last subcarrier count, in averages of n
      symbols = -1;
      for (int i = 0; i < count; i++)
        if (u_demod.stream[i][37])
          symbols++;
      averages = symbols / n;
      if (averages != model_averages)
        fail($sformatf("%s: the stream holds %0d averages, the model gives %0d", what, averages, model_averages));

      write_ok(REG_AVERAGE, 32'(n - 1));
      write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN | CTRL_MODE | (pass != 0 ? CTRL_PASS : 32'h0), 1'b0, what);
      for (int a = 0; a < averages; a++) begin
        slot = u_dma.new_average();
        symbol = -1;
        for (int i = 0; i < count; i++) begin
          word = u_demod.stream[i];
          if (symbol >= a * n && symbol < (a + 1) * n && word[36] == pass[0])
            u_dma.add_bin(slot, int'(word[35:24]), {8'h0, word[23:0]});
          if (word[37])
            symbol++;
        end
        bad = 0;
        for (int k = 0; k < 1024; k++)
          if (a < model_averages && u_dma.expected_beat(slot, k) != model_beats[a * 1024 + k]) begin
            if (bad < 3)
              fail($sformatf("%s: average %0d beat %0d from the stream is %h, result_pass%0d.hex has %h",
                             what, a, k, u_dma.expected_beat(slot, k), pass, model_beats[a * 1024 + k]));
            bad++;
          end
        u_dma.push_average();
      end
      u_demod.play_stream(count);
      u_demod.wait_idle(count * 4 + averages * 8000 + 4000, what);
      u_dma.wait_done(40000, what);
      stop_capture(20000, what);
      finish_capture(averages, 1'b0, what);
    endtask

    static task test_rxmer();
      longint deadline;
      int id;
      int base_symbol;
      int averages;
      logic [2:0] resp;
      startup();
      load_rams();

      // 8K channel, pass 0 then pass 1 by a pass change while running; DMA takes one beat in four
      u_dma.ready_mode = 4;
      u_demod.gap_mode = 0;
      rxmer_capture(1, 1, 0, 8192, 8100, 1'b0, "8K pass 0");
      average_count_expected = average_count_expected + 1;
      note("8K pass 0: 1 averages checked");
      rxmer_capture(1, 1, 1, 8192, 8000, 1'b1, "8K pass 1");
      stop_capture(20000, "8K pass 1");
      finish_capture(1, 1'b0, "8K pass 1");

      // Subcarriers of one row in turn, so that updates meet in flight
      u_dma.ready_mode = 3;
      symbol_order = 3;
      rxmer_capture(3, 1, 0, 4096, 4000, 1'b0, "rows in turn");
      stop_capture(20000, "rows in turn");
      finish_capture(1, 1'b0, "rows in turn");
      symbol_order = 0;

      // The model's stream in both passes
      u_dma.ready_mode = 1;
      rxmer_stream(0, "stream pass 0");
      rxmer_stream(1, "stream pass 1");

      // Start in the middle of a symbol, N=4, demodulator with gaps
      u_dma.ready_mode = 3;
      u_demod.gap_mode = 1;
      write_ok(REG_AVERAGE, 32'd3);
      write_ok(REG_IRQ_STATUS, 32'hF);
      id = symbol_serial;
      symbol_serial = symbol_serial + 6;
      base_symbol = u_demod.symbols_posted;
      for (int s = 0; s < 6; s++)
        void'(u_demod.post_symbol(0, 4096, id + s));
      deadline = cycle + 40000;
      while (u_demod.symbol_current == base_symbol && u_demod.index_current < 2000 && cycle < deadline)
        cycles(1);
      write_ctrl(CTRL_RUN | CTRL_MODE);
      if (u_demod.symbol_current != base_symbol || u_demod.index_current > 3800)
        fail("mid-symbol start: the demodulator left the first symbol before the start");
      expect_rxmer(4, 1, 0, 4096, id + 1);
      u_demod.wait_idle(6 * 4096 * 6 + 20000, "mid-symbol start");
      u_dma.wait_done(40000, "mid-symbol start");
      stop_capture(20000, "mid-symbol start");
      finish_capture(1, 1'b0, "mid-symbol start");

      // Spectrum, then RxMER, then spectrum, each by a mode change while running
      load_case("tones");
      u_demod.gap_mode = 0;
      u_dma.ready_mode = 2;
      write_ok(REG_AVERAGE, 32'd1);
      write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN, 1'b0, "spectrum before RxMER");
      averages = expect_spectrum(2, 4, 0);
      u_source.start_frames(0, 4, 0, 2);
      u_source.wait_idle(4 * 4096 + 2000, "spectrum before RxMER");
      rxmer_capture(1, 1, 0, 4096, 4090, 1'b1, "RxMER after spectrum");
      average_count_expected = average_count_expected + averages + 1;
      write_ok(REG_AVERAGE, 32'd0);
      start_capture(CTRL_RUN, 1'b1, "spectrum after RxMER");
      averages = expect_spectrum(1, 2, 1);
      u_source.start_frames(1, 2, 0, 1);
      u_source.wait_idle(2 * 4096 + 2000, "spectrum after RxMER");
      stop_capture(60000, "spectrum after RxMER");
      u_dma.wait_done(40000, "spectrum after RxMER");
      finish_capture(averages, 1'b0, "spectrum after RxMER");
    endtask

    static task test_drain();
      int base;
      int averages;
      int drops;
      logic [31:0] value;
      startup();
      load_rams();
      load_case("noise");

      // Stop sweep against a DMA that takes one beat in four
      u_dma.ready_mode = 4;
      spectrum_capture(1, 2, 0, 0, "stop sweep, slow DMA");

      // Stop in mid-average after the source stops; the finished average comes out whole
      u_dma.ready_mode = 0;
      spectrum_capture(2, 3, 2, 0, "stop in mid-average");

      // Stop in mid-frame while samples flow; the partial frame is dropped and the next capture starts clean
      write_ok(REG_AVERAGE, 32'd0);
      write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN, 1'b0, "stop in mid-frame");
      averages = expect_spectrum(1, 2, 3);
      u_source.start_frames(3, 2, 0, 1, 3000);
      while (u_source.frame_sent < 2 || u_source.position < 1500)
        cycles(1);
      stop_capture(60000, "stop in mid-frame");
      u_source.wait_idle(4096, "stop in mid-frame");
      u_dma.wait_done(40000, "stop in mid-frame");
      finish_capture(averages, 1'b0, "stop in mid-frame");

      // RUN written back to 1 while the stop runs: the new capture starts when the stop ends
      write_ok(REG_AVERAGE, 32'd0);
      write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN, 1'b0, "restart during a stop");
      averages = expect_spectrum(1, 2, 5);
      u_source.start_frames(5, 2, 0, 1);
      u_source.wait_idle(2 * 4096 + 2000, "restart during a stop");
      write_ctrl(ctrl_shadow & CTRL_HIST_EN);
      start_capture(CTRL_RUN, 1'b1, "restart during a stop");
      u_dma.wait_done(40000, "restart during a stop");
      average_count_expected = average_count_expected + averages;
      averages = expect_spectrum(1, 1, 7);
      u_source.start_frames(7, 1, 0, 1);
      u_source.wait_idle(4096 + 2000, "capture after the restart");
      stop_capture(60000, "capture after the restart");
      u_dma.wait_done(40000, "capture after the restart");
      finish_capture(averages, 1'b0, "capture after the restart");

      // Restart on the other span with different data
      load_case("tones");
      spectrum_capture(2, 2, 1, 2, "restart on the other span");

      // RxMER drain sweep against the slow DMA
      u_dma.ready_mode = 4;
      rxmer_capture(1, 2, 0, 4096, 3000, 1'b0, "RxMER sweep, slow DMA");
      stop_capture(20000, "RxMER sweep, slow DMA");
      finish_capture(2, 1'b0, "RxMER sweep, slow DMA");

      // DMA stall of 5,000 cycles across the end of two averages, N=1
      load_case("noise");
      u_dma.ready_mode = 0;
      u_dma.lossy = 1'b1;
      write_ok(REG_AVERAGE, 32'd0);
      write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN, 1'b0, "DMA stall");
      base = u_dma.expect_pushed;
      u_dma.real_beats = 0;
      u_dma.markers = 0;
      u_dma.stall_average = base + 1;
      u_dma.stall_beat = 900;
      u_dma.stall_length = 5000;
      u_dma.stall_armed = 1'b1;
      averages = expect_spectrum(1, 6, 0);
      u_source.start_frames(0, 6, 0, 1);
      u_source.wait_idle(6 * 4096 + 2000, "DMA stall");
      stop_capture(60000, "DMA stall");
      u_dma.wait_done(40000, "DMA stall");
      drops = averages * 1024 - u_dma.real_beats;
      note($sformatf("DMA stall: %0d beats taken, %0d markers, %0d beats lost", u_dma.real_beats, u_dma.markers, drops));
      if (u_dma.markers < 1)
        fail("DMA stall: no marker beat for the average whose last beat was dropped");
      if (drops <= 0)
        fail("DMA stall: no beat was dropped");
      drop_count_expected = drop_count_expected + drops;
      expect_read(REG_DROP_COUNT, 32'(drop_count_expected), 32'hFFFF_FFFF, "DMA stall: DROP_COUNT");
      average_count_expected = average_count_expected + averages;
      expect_read(REG_AVERAGE_COUNT, 32'(average_count_expected), 32'hFFFF_FFFF, "DMA stall: AVERAGE_COUNT");
      read_ok(REG_IRQ_STATUS, value);
      if (value[1:0] != 2'b11 || !value[3])
        fail($sformatf("DMA stall: IRQ_STATUS %h, expected AVERAGE_DONE, DROP and STOPPED", value));
      u_dma.lossy = 1'b0;
    endtask

    static task test_hist();
      logic [31:0] value;
      logic [2:0] resp;
      int a;
      startup();
      wait_engine_idle("hist start");

      // Clear and read while off
      hist_clear("clear while off");
      hist_check(1'b0, "counts after clear");
      axi_write(HIST_BASE + 16'd12, 32'h1234_5678, RESP_OKAY, "count write while off");
      expect_read(HIST_BASE + 16'd12, 32'h1234_5678, 32'hFFFF_FFFF, "count read-back while off");
      u_source.hist_expected[3] = 32'h1234_5678;
      axi_write(HIST_BASE + 16'd800, 32'hFFFF_FFFC, RESP_OKAY, "count near saturation");
      u_source.hist_expected[200] = 32'hFFFF_FFFC;

      // Hits on one bin at distances 1 to 5, with other bins or idle cycles between
      u_source.clear_pattern();
      a = 10;
      pattern_bins(a, a, -1, -1, -1, 2, 1'b1);
      pattern_bins(a + 1, 60, a + 1, -1, -1, 3, 1'b1);
      pattern_bins(a + 2, -1, a + 2, -1, -1, 3, 1'b1);
      pattern_bins(a + 3, 61, 62, a + 3, -1, 4, 1'b1);
      pattern_bins(a + 4, -1, -1, a + 4, -1, 4, 1'b1);
      pattern_bins(a + 5, 63, -1, a + 5, -1, 4, 1'b1);
      pattern_bins(a + 6, 64, 65, 66, a + 6, 5, 1'b1);
      pattern_bins(a + 7, -1, -1, -1, a + 7, 5, 1'b1);
      pattern_bins(a + 8, 67, -1, 68, a + 8, 5, 1'b1);
      pattern_bins(a + 9, 69, 70, 71, 72, 5, 1'b0);
      pattern_bins(a + 9, -1, -1, -1, -1, 1, 1'b1);
      pattern_bins(a + 9, 73, 74, 75, 76, 5, 1'b0);
      pattern_bins(a + 9, 77, -1, -1, -1, 5, 1'b0);
      pattern_bins(a + 9, -1, -1, -1, -1, 1, 1'b1);
      // Long runs, alternations and saturation
      pattern_bins(30, 30, 30, 30, 30, 300, 1'b1);
      pattern_bins(31, 32, 31, 32, 31, 200, 1'b1);
      pattern_bins(33, 33, 34, 34, 33, 200, 1'b1);
      pattern_bins(200, 200, 200, 200, 200, 6, 1'b1);
      pattern_bins(0, 255, 0, 255, 255, 100, 1'b1);
      for (int j = 0; j < 600; j++) begin
        logic [23:0] s;
        s = sample_in_bin(40 + random_range(0, 2));
        u_source.add_pattern(random32() % 8 != 0, s[23:12], s[11:0]);
      end
      for (int j = 0; j < 1200; j++) begin
        logic [23:0] s;
        s = sample_in_bin(random_range(0, 255));
        u_source.add_pattern(1'b1, s[23:12], s[11:0]);
      end
      hist_enable(1'b1);
      u_source.start_pattern();
      u_source.wait_idle(8000, "histogram patterns");

      // Accesses while on are refused and leave the counts alone
      u_source.mode = 3;
      cycles(50);
      axi_read(HIST_BASE + 16'd40, value, RESP_SLVERR, "count read while on");
      axi_write(HIST_BASE + 16'd160, 32'hABCD_0123, RESP_SLVERR, "count write while on");
      write_ctrl(ctrl_shadow | CTRL_HIST_CLEAR);
      cycles(200);
      axi_read(HIST_BASE + 16'd1020, value, RESP_SLVERR, "count read while on");
      u_source.mode = 0;
      hist_enable(1'b0);
      hist_check(1'b0, "histogram patterns");

      // A clear refuses accesses until it is done
      write_ctrl(ctrl_shadow | CTRL_HIST_CLEAR);
      axi_read(HIST_BASE + 16'd8, value, RESP_SLVERR, "count read during clear");
      wait_status(STATUS_HIST_BUSY, 32'h0, 2000, "clear", value);
      u_source.clear_expected();
      hist_check(1'b0, "counts after second clear");

      // The model's histogram case
      load_case("hist");
      hist_enable(1'b1);
      u_source.start_frames(0, case_frames, 2, 1);
      u_source.wait_idle(case_frames * 4096 * 3, "histogram case");
      hist_enable(1'b0);
      hist_check(1'b1, "histogram case");

      // Counts survive each reset, which clears HIST_EN
      hist_enable(1'b1);
      begin
        int follow;
        core_reset_pulse(16, 1'b0, 16'h0, follow);
        wait_engine_idle("core reset with counts");
        expect_read(REG_CTRL, 32'h0, CTRL_HIST_EN, "HIST_EN after core reset");
        hist_check(1'b1, "counts after core reset");
        hist_enable(1'b1);
        axi_reset_pulse(8, 1'b0, 1'b0, 16'h0, follow);
        expect_read(REG_CTRL, 32'h0, CTRL_HIST_EN, "HIST_EN after axi reset");
        hist_check(1'b1, "counts after axi reset");
      end
    endtask

    static task test_registers();
      logic [31:0] value;
      logic [2:0] resp;
      logic [15:0] bad_addr [10];
      int first;
      startup();
      wait_engine_idle("registers start");

      // Reset values
      expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID");
      expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "CTRL reset value");
      expect_read(REG_AVERAGE, 32'h0, 32'hFFFF_FFFF, "AVERAGE reset value");
      expect_read(REG_SCALE, SCALE_RESET, 32'hFFFF_FFFF, "SCALE reset value");
      expect_read(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "STATUS when idle");
      expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS reset value");
      expect_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE reset value");
      expect_read(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, "DROP_COUNT reset value");
      expect_read(REG_AVERAGE_COUNT, 32'h0, 32'hFFFF_FFFF, "AVERAGE_COUNT reset value");
      expect_read(REG_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, "OVERFLOW_COUNT reset value");

      // Writes to read-only registers are ignored; the two low address bits are ignored
      write_ok(REG_ID, 32'h1234_5678);
      expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
      write_ok(REG_AVERAGE_COUNT, 32'h55);
      expect_read(REG_AVERAGE_COUNT, 32'h0, 32'hFFFF_FFFF, "AVERAGE_COUNT after a write");
      expect_read(REG_ID + 16'd3, ID_VALUE, 32'hFFFF_FFFF, "ID at byte address 3");

      // Field widths
      write_ok(REG_AVERAGE, 32'hFFFF_FFFF);
      expect_read(REG_AVERAGE, 32'h0000_00FF, 32'hFFFF_FFFF, "AVERAGE width");
      write_ok(REG_AVERAGE, 32'h0000_00A5);
      expect_read(REG_AVERAGE, 32'h0000_00A5, 32'hFFFF_FFFF, "AVERAGE value");
      write_ok(REG_SCALE, 32'hFFFF_FFFF);
      expect_read(REG_SCALE, 32'h000F_0FFF, 32'hFFFF_FFFF, "SCALE width");
      write_ok(REG_SCALE, 32'h0003_0A5C);
      expect_read(REG_SCALE, 32'h0003_0A5C, 32'hFFFF_FFFF, "SCALE value");
      write_ok(REG_IRQ_ENABLE, 32'hFFFF_FFFF);
      expect_read(REG_IRQ_ENABLE, 32'h0000_000F, 32'hFFFF_FFFF, "IRQ_ENABLE width");
      write_ok(REG_IRQ_ENABLE, 32'h0);
      write_ctrl(CTRL_MODE | CTRL_PASS | CTRL_HIST_CLEAR);
      expect_read(REG_CTRL, CTRL_MODE | CTRL_PASS, 32'hFFFF_FFFF, "CTRL MODE and PASS, HIST_CLEAR reads 0");
      write_ctrl(32'h0);

      // Byte strobes other than all four are refused
      begin
        logic [2:0] r;
        u_axi.write(REG_AVERAGE, 32'h0000_0011, 4'h1, r);
        if (r != RESP_SLVERR)
          fail($sformatf("AVERAGE write with WSTRB 1 answered %s", resp_name(r)));
        expect_read(REG_AVERAGE, 32'h0000_00A5, 32'hFFFF_FFFF, "AVERAGE after a refused write");
        u_axi.write(WINDOW_BASE + 16'd40, 32'h0000_7777, 4'h3, r);
        if (r != RESP_SLVERR)
          fail($sformatf("WINDOW write with WSTRB 3 answered %s", resp_name(r)));
        u_axi.write(16'h0030, 32'h0000_7777, 4'h1, r);
        if (r != RESP_DECERR)
          fail($sformatf("unmapped write with WSTRB 1 answered %s", resp_name(r)));
      end
      write_ok(REG_AVERAGE, 32'h0);
      write_ok(REG_SCALE, SCALE_RESET);

      // Unmapped addresses
      bad_addr[0] = 16'h0028;
      bad_addr[1] = 16'h0FFC;
      bad_addr[2] = 16'h0100;
      bad_addr[3] = 16'h1400;
      bad_addr[4] = 16'h1FFC;
      bad_addr[5] = 16'h2800;
      bad_addr[6] = 16'h3FFC;
      bad_addr[7] = 16'h6000;
      bad_addr[8] = 16'h8000;
      bad_addr[9] = 16'hFFFC;
      for (int j = 0; j < 10; j++) begin
        axi_read(bad_addr[j], value, RESP_DECERR, "unmapped read");
        axi_write(bad_addr[j], 32'h5555_AAAA, RESP_DECERR, "unmapped write");
      end

      // Window words: upper half reads 0
      axi_write(WINDOW_BASE + 16'd20, 32'hBEEF_1234, RESP_OKAY, "window write");
      expect_read(WINDOW_BASE + 16'd20, 32'h0000_1234, 32'hFFFF_FFFF, "window upper half");

      // A write and a read waiting together: the write goes first
      begin
        int tw;
        int tr;
        logic [2:0] rw;
        logic [2:0] rr;
        logic [31:0] d;
        u_axi.skew_mode = 0;
        tw = u_axi.post_write(WINDOW_BASE + 16'd24, 32'h0000_4321);
        tr = u_axi.post_read(WINDOW_BASE + 16'd24);
        u_axi.wait_write(tw, rw);
        u_axi.wait_read(tr, rr, d);
        if (rw != RESP_OKAY || rr != RESP_OKAY || d != 32'h0000_4321)
          fail($sformatf("write and read together: write %s, read %s data %h, expected 4321",
                         resp_name(rw), resp_name(rr), d));
      end

      // Bursts under every ready policy, with skewed address and data
      u_axi.skew_mode = 1;
      for (int mode = 0; mode < 4; mode++) begin
        int tickets [64];
        int id_reads [16];
        u_axi.bready_mode = mode;
        u_axi.rready_mode = (mode + 1) % 4;
        for (int j = 0; j < 32; j++) begin
          tickets[j] = u_axi.post_write(WINDOW_BASE + 16'(4 * (100 + j)), 32'((mode << 12) | j | 16'h0800));
          if (j % 3 == 0)
            id_reads[j / 3] = u_axi.post_read(REG_ID);
        end
        first = u_axi.read_posted;
        for (int j = 0; j < 32; j++)
          void'(u_axi.post_read(WINDOW_BASE + 16'(4 * (100 + j))));
        u_axi.wait_idle();
        for (int j = 0; j < 11; j++)
          if (u_axi.read_resp[id_reads[j] % 4096] != RESP_OKAY || u_axi.read_data[id_reads[j] % 4096] != ID_VALUE)
            fail($sformatf("burst %0d ID read %0d: %s %h", mode, j, resp_name(u_axi.read_resp[id_reads[j] % 4096]),
                           u_axi.read_data[id_reads[j] % 4096]));
        for (int j = 0; j < 32; j++) begin
          if (u_axi.write_resp[tickets[j] % 4096] != RESP_OKAY)
            fail($sformatf("burst %0d write %0d answered %s", mode, j, resp_name(u_axi.write_resp[tickets[j] % 4096])));
          if (u_axi.read_resp[(first + j) % 4096] != RESP_OKAY ||
              u_axi.read_data[(first + j) % 4096] != 32'((mode << 12) | j | 16'h0800))
            fail($sformatf("burst %0d read %0d: %s %h", mode, j, resp_name(u_axi.read_resp[(first + j) % 4096]),
                           u_axi.read_data[(first + j) % 4096]));
        end
      end
      u_axi.bready_mode = 0;
      u_axi.rready_mode = 0;

      // Neighbouring twiddle entries share a RAM row, so each write must leave the other alone
      axi_write(TWIDDLE_BASE + 16'd20, 32'h1111_2222, RESP_OKAY, "twiddle write while stopped");
      axi_write(TWIDDLE_BASE + 16'd16, 32'h5555_AAAA, RESP_OKAY, "twiddle write while stopped");
      axi_write(TWIDDLE_BASE + 16'd28, 32'h0F0F_F0F0, RESP_OKAY, "twiddle write while stopped");
      expect_read(TWIDDLE_BASE + 16'd16, 32'h5555_AAAA, 32'hFFFF_FFFF, "even twiddle entry after its neighbour");
      expect_read(TWIDDLE_BASE + 16'd20, 32'h1111_2222, 32'hFFFF_FFFF, "odd twiddle entry after its neighbour");
      axi_write(TWIDDLE_BASE + 16'd24, 32'hA5A5_5A5A, RESP_OKAY, "twiddle write while stopped");
      expect_read(TWIDDLE_BASE + 16'd24, 32'hA5A5_5A5A, 32'hFFFF_FFFF, "even twiddle entry written last");
      expect_read(TWIDDLE_BASE + 16'd28, 32'h0F0F_F0F0, 32'hFFFF_FFFF, "odd twiddle entry written first");

      // Twiddle entries are refused while a capture runs; window words are not
      write_ok(REG_IRQ_ENABLE, IRQ_STOPPED);
      write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN, 1'b0, "twiddle while busy");
      axi_write(TWIDDLE_BASE + 16'd20, 32'h3333_4444, RESP_SLVERR, "twiddle write while busy");
      axi_read(TWIDDLE_BASE + 16'd20, value, RESP_SLVERR, "twiddle read while busy");
      axi_write(WINDOW_BASE + 16'd28, 32'h0000_2468, RESP_OKAY, "window write while busy");
      expect_read(WINDOW_BASE + 16'd28, 32'h0000_2468, 32'hFFFF_FFFF, "window read while busy");
      cycles(10);
      if (irq)
        fail("irq high before the stop");
      stop_capture(60000, "twiddle while busy");
      expect_read(TWIDDLE_BASE + 16'd20, 32'h1111_2222, 32'hFFFF_FFFF, "twiddle after a refused write");

      // Interrupt line follows IRQ_STATUS and IRQ_ENABLE
      expect_read(REG_IRQ_STATUS, IRQ_STOPPED, 32'hFFFF_FFFF, "IRQ_STATUS after an empty capture");
      cycles(8);
      if (!irq)
        fail("irq low with STOPPED set and enabled");
      write_ok(REG_IRQ_ENABLE, IRQ_AVERAGE_DONE | IRQ_DROP | IRQ_OVERFLOW);
      cycles(8);
      if (irq)
        fail("irq high with STOPPED disabled");
      write_ok(REG_IRQ_ENABLE, IRQ_STOPPED);
      cycles(8);
      if (!irq)
        fail("irq low after enabling STOPPED again");
      write_ok(REG_IRQ_STATUS, 32'h7);
      expect_read(REG_IRQ_STATUS, IRQ_STOPPED, 32'hFFFF_FFFF, "IRQ_STATUS clears only written ones");
      write_ok(REG_IRQ_STATUS, IRQ_STOPPED);
      expect_read(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS cleared");
      cycles(8);
      if (irq)
        fail("irq high after clearing IRQ_STATUS");
      write_ok(REG_IRQ_ENABLE, 32'h0);

      // Core reset seen by the control unit
      begin
        int ticket;
        fork
          begin
            cycles(14);
            axi_read(REG_STATUS, value, RESP_OKAY, "STATUS during core reset");
            if (!value[3])
              fail($sformatf("STATUS.CORE_RESET not set during core reset (STATUS %h)", value));
          end
          core_reset_pulse(60, 1'b0, 16'h0, ticket);
        join
        wait_status(STATUS_CORE_RESET, 32'h0, 200, "core reset release", value);
      end
    endtask

    // Reset in each cycle of a cross-clock window access

    // Word k of a RAM window (window coefficients, or histogram counts while HIST_EN is 0)
    static function logic [31:0] ram_word(logic hist, int k);
      return hist ? hist_model[k] : {16'h0, coef[k]};
    endfunction

    static task sweep_core_reset(input logic write, input logic hist, input int offset);
      int k;
      int other;
      int t;
      int follow;
      logic [15:0] base;
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [2:0] resp;
      logic [2:0] follow_resp;
      logic [31:0] data;
      logic [31:0] follow_data;
      string kind;
      kind = hist ? "count" : "window";
      base = hist ? HIST_BASE : WINDOW_BASE;
      k = hist ? offset : 200 + offset;
      other = hist ? 255 - offset : k + 1000;
      old_word = ram_word(hist, k);
      new_word = hist ? old_word ^ 32'h5A5A_A5A5 : old_word ^ 32'h5A5A;
      t = write ? u_axi.post_write(base + 16'(4 * k), new_word) : u_axi.post_read(base + 16'(4 * k));
      cycles(offset);
      core_reset_pulse(16, 1'b1, base + 16'(4 * other), follow);
      if (write) begin
        u_axi.wait_write(t, resp);
        if (resp != RESP_OKAY && resp != RESP_SLVERR)
          fail($sformatf("core reset %0d cycles into a %s write: answered %s", offset, kind, resp_name(resp)));
      end else begin
        u_axi.wait_read(t, resp, data);
        if (!(resp == RESP_OKAY && data == old_word) && !(resp == RESP_SLVERR && data == 32'h0))
          fail($sformatf("core reset %0d cycles into a %s read: %s data %h, word %h", offset, kind, resp_name(resp), data, old_word));
      end
      u_axi.wait_read(follow, follow_resp, follow_data);
      if (!(follow_resp == RESP_OKAY && follow_data == ram_word(hist, other)) && !(follow_resp == RESP_SLVERR && follow_data == 32'h0))
        fail($sformatf("%s read in the first cycle after a core reset: %s data %h, word %h",
                       kind, resp_name(follow_resp), follow_data, ram_word(hist, other)));
      wait_status(STATUS_CORE_RESET, 32'h0, 200, "core reset sweep", data);
      axi_read(base + 16'(4 * k), data, RESP_OKAY, {kind, " word after a core reset"});
      if (write) begin
        if (resp == RESP_OKAY && data != new_word)
          fail($sformatf("core reset %0d cycles into a %s write: answered OKAY but the word is %h, not %h", offset, kind, data, new_word));
        if (resp == RESP_SLVERR && data != old_word && data != new_word)
          fail($sformatf("core reset %0d cycles into a %s write: answered SLVERR and the word is %h, neither the old %h nor the new %h",
                         offset, kind, data, old_word, new_word));
        axi_write(base + 16'(4 * k), old_word, RESP_OKAY, {kind, " restore"});
      end else if (data != old_word)
        fail($sformatf("core reset %0d cycles into a %s read: word now %h, not %h", offset, kind, data, old_word));
    endtask

    static task sweep_axi_reset(input logic write, input logic with_core, input int offset);
      int k;
      int t;
      int follow;
      logic [15:0] old_word;
      logic [15:0] new_word;
      logic [2:0] resp;
      logic [2:0] follow_resp;
      logic [31:0] data;
      logic [31:0] again;
      logic [31:0] follow_data;
      k = 300 + offset + (with_core ? 40 : 0);
      old_word = coef[k];
      new_word = coef[k] ^ 16'hC3C3;
      t = write ? u_axi.post_write(WINDOW_BASE + 16'(4 * k), {16'h0, new_word}) : u_axi.post_read(WINDOW_BASE + 16'(4 * k));
      repeat (offset) @(posedge clk_axi);
      axi_reset_pulse(8, with_core, 1'b1, WINDOW_BASE + 16'(4 * (k + 1000)), follow);
      if (write)
        resp = u_axi.write_resp[t % 4096];
      else
        resp = u_axi.read_resp[t % 4096];
      u_axi.wait_read(follow, follow_resp, follow_data);
      if (!(follow_resp == RESP_OKAY && follow_data == {16'h0, coef[k + 1000]}) && !(follow_resp == RESP_SLVERR && follow_data == 32'h0))
        fail($sformatf("read in the first cycle after an axi reset%s: %s data %h, word %h",
                       with_core ? " with core reset" : "", resp_name(follow_resp), follow_data, coef[k + 1000]));
      if (!with_core && follow_resp != RESP_OKAY)
        note($sformatf("read in the first cycle after an axi reset answered %s", resp_name(follow_resp)));
      wait_status(STATUS_CORE_RESET, 32'h0, 200, "axi reset sweep", data);
      axi_read(WINDOW_BASE + 16'(4 * (k + 1000)), data, RESP_OKAY, "other window word after an axi reset");
      if (data != {16'h0, coef[k + 1000]})
        fail($sformatf("axi reset sweep: word %0d reads %h, not %h", k + 1000, data, coef[k + 1000]));
      axi_read(WINDOW_BASE + 16'(4 * k), data, RESP_OKAY, "window word after an axi reset");
      if (write) begin
        if (resp == RESP_OKAY && data != {16'h0, new_word})
          fail($sformatf("axi reset %0d cycles into a window write: answered OKAY but the word is %h", offset, data));
        if (data != {16'h0, new_word} && data != {16'h0, old_word})
          fail($sformatf("axi reset %0d cycles into a window write: word %h is neither old nor new", offset, data));
        cycles(100);
        axi_read(WINDOW_BASE + 16'(4 * k), again, RESP_OKAY, "window word again after an axi reset");
        if (again != data)
          fail($sformatf("axi reset %0d cycles into a window write: word changed from %h to %h after the reset", offset, data, again));
        axi_write(WINDOW_BASE + 16'(4 * k), {16'h0, old_word}, RESP_OKAY, "window restore");
      end else if (data != {16'h0, old_word})
        fail($sformatf("axi reset %0d cycles into a window read: word now %h", offset, data));
    endtask

    // Spectrum capture that a reset cuts in frame cut_frame, sample 2000
    static task capture_with_reset(input logic axi_side, input string what);
      int base;
      int averages;
      int follow;
      int ticket;
      int reads [3];
      logic [31:0] value;
      logic [2:0] resp;
      // The tones case runs at the reset value of SCALE, which an AXI reset restores mid-capture
      load_case(axi_side ? "tones" : "noise");
      u_dma.ready_mode = 3;
      write_ok(REG_AVERAGE, 32'd1);
      write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN, 1'b0, what);
      base = u_dma.expect_pushed;
      averages = expect_spectrum(2, 5, 0);
      u_source.start_frames(0, 5, 0, 2);
      while (u_source.frame_sent * 4096 + u_source.position < 3 * 4096 + 1900)
        cycles(1);
      void'(u_demod.post_symbol(3000, 4096, 9000));
      while (u_source.frame_sent * 4096 + u_source.position < 3 * 4096 + 2000)
        cycles(1);
      for (int j = 0; j < 3; j++)
        reads[j] = u_axi.post_read(WINDOW_BASE + 16'(4 * j));
      if (!axi_side) begin
        fork
          begin
            cycles(24);
            axi_read(WINDOW_BASE + 16'd64, value, RESP_SLVERR, {what, ": window read during core reset"});
            expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID during core reset"});
            expect_read(REG_CTRL, 32'h0, CTRL_RUN | CTRL_HIST_EN, {what, ": CTRL during core reset"});
            write_ok(REG_CTRL, CTRL_RUN | CTRL_HIST_EN);
            expect_read(REG_CTRL, 32'h0, CTRL_RUN | CTRL_HIST_EN, {what, ": CTRL written during core reset"});
            axi_read(REG_DROP_COUNT, value, RESP_SLVERR, {what, ": DROP_COUNT during core reset"});
          end
          core_reset_pulse(160, 1'b1, WINDOW_BASE + 16'd68, follow);
        join
        // Nothing of the cut capture comes out after the reset
        u_dma.keep_averages(u_dma.expect_done);
      end else begin
        axi_reset_pulse(8, 1'b0, 1'b1, REG_ID, follow);
        // Frames 0 to 2 were complete, so average 0 comes out and average 1 is dropped
        u_dma.keep_averages(base + 1);
      end
      u_axi.wait_read(follow, resp, value);
      if (!(resp == RESP_OKAY && value == (axi_side ? ID_VALUE : {16'h0, coef[17]})) && !(resp == RESP_SLVERR && value == 32'h0))
        fail($sformatf("%s: read in the first cycle after the reset: %s data %h", what, resp_name(resp), value));
      for (int j = 0; j < 3; j++) begin
        u_axi.wait_read(reads[j], resp, value);
        if (!(resp == RESP_OKAY && value == {16'h0, coef[j]}) && !(resp == RESP_SLVERR && value == 32'h0) &&
            !(axi_side && resp == RESP_ABORTED))
          fail($sformatf("%s: window read in flight at the reset: %s data %h", what, resp_name(resp), value));
      end
      u_source.wait_idle(5 * 4096, what);
      u_demod.wait_idle(20000, what);
      if (axi_side) begin
        expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL after axi reset"});
        expect_read(REG_AVERAGE, 32'h0, 32'hFFFF_FFFF, {what, ": AVERAGE after axi reset"});
        expect_read(REG_SCALE, SCALE_RESET, 32'hFFFF_FFFF, {what, ": SCALE after axi reset"});
        expect_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_ENABLE after axi reset"});
        wait_status(STATUS_BUSY, 32'h0, 60000, what, value);
        u_dma.wait_done(40000, what);
        read_ok(REG_IRQ_STATUS, value);
        if (value[3])
          fail($sformatf("%s: IRQ_STATUS.STOPPED set by the stop an axi reset caused (%h)", what, value));
        average_count_expected = average_count_expected + 1;
        expect_read(REG_AVERAGE_COUNT, 32'(average_count_expected), 32'hFFFF_FFFF, {what, ": AVERAGE_COUNT kept"});
        write_ok(REG_SCALE, {12'h0, case_mag_shift, 4'h0, case_fft_shift});
      end else begin
        wait_engine_idle({what, ": clear sweep"});
        expect_read(REG_IRQ_STATUS, 32'h0, IRQ_AVERAGE_DONE | IRQ_DROP | IRQ_OVERFLOW, {what, ": IRQ_STATUS after core reset"});
        write_ok(REG_IRQ_STATUS, 32'hF);
        expect_read(REG_CTRL, 32'h0, CTRL_RUN | CTRL_HIST_EN, {what, ": CTRL after core reset"});
        expect_read(REG_AVERAGE_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": AVERAGE_COUNT after core reset"});
        expect_read(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": DROP_COUNT after core reset"});
        expect_read(REG_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": OVERFLOW_COUNT after core reset"});
      end
      if (u_dma.pending() != 0)
        fail($sformatf("%s: %0d averages missing", what, u_dma.pending()));
      spectrum_capture(1, 2, 3, 0, {what, ": capture after the reset"});
    endtask

    static task test_resets();
      int t;
      int write_length;
      int read_length;
      logic [2:0] resp;
      logic [31:0] data;
      startup();
      load_rams();
      load_case("noise");

      // Length of one window access
      t = u_axi.post_write(WINDOW_BASE + 16'd28, {16'h0, coef[7]});
      u_axi.wait_write(t, resp);
      write_length = u_axi.write_latency(t);
      t = u_axi.post_read(WINDOW_BASE + 16'd28);
      u_axi.wait_read(t, resp, data);
      read_length = u_axi.read_latency(t);
      note($sformatf("window write takes %0d and read %0d clk_core cycles from address to response", write_length, read_length));

      // Core reset alone in each cycle of a write and of a read, on the window and on the counts
      for (int d = 0; d <= write_length + 4; d++)
        sweep_core_reset(1'b1, 1'b0, d);
      for (int d = 0; d <= read_length + 4; d++)
        sweep_core_reset(1'b0, 1'b0, d);
      for (int k = 0; k < 256; k++) begin
        hist_model[k] = 32'h1000_0000 + 32'(k) * 32'h0001_1111;
        void'(u_axi.post_write(HIST_BASE + 16'(4 * k), hist_model[k]));
      end
      u_axi.wait_idle();
      for (int d = 0; d <= write_length + 4; d++)
        sweep_core_reset(1'b1, 1'b1, d);
      for (int d = 0; d <= read_length + 4; d++)
        sweep_core_reset(1'b0, 1'b1, d);
      note("core reset sweeps done");

      // AXI reset alone and both resets together, in each clk_axi cycle of an access
      for (int d = 0; d <= write_length / 2 + 3; d++) begin
        sweep_axi_reset(1'b1, 1'b0, d);
        sweep_axi_reset(1'b1, 1'b1, d);
      end
      for (int d = 0; d <= read_length / 2 + 3; d++) begin
        sweep_axi_reset(1'b0, 1'b0, d);
        sweep_axi_reset(1'b0, 1'b1, d);
      end
      note("axi reset sweeps done");
      wait_engine_idle("after reset sweeps");
      write_ok(REG_SCALE, {12'h0, case_mag_shift, 4'h0, case_fft_shift});
      average_count_expected = 0;
      overflow_seen = 1'b0;

      // Each reset alone in mid-traffic
      capture_with_reset(1'b0, "core reset in mid-traffic");
      capture_with_reset(1'b1, "axi reset in mid-traffic");
    endtask

    // Random register traffic for a number of cycles
    static task random_traffic(input int length);
      longint deadline;
      logic [15:0] addr;
      deadline = cycle + longint'(length);
      while (cycle < deadline) begin
        case (random_range(0, 9))
          0: void'(u_axi.post_write(REG_CTRL, random32() & 32'h1F));
          1: void'(u_axi.post_write(REG_AVERAGE, random32() & 32'h3));
          2: void'(u_axi.post_write(REG_SCALE, random32()));
          3: void'(u_axi.post_write(REG_IRQ_ENABLE, random32()));
          4: void'(u_axi.post_write(REG_IRQ_STATUS, random32()));
          5: void'(u_axi.post_write(HIST_BASE + 16'(4 * random_range(0, 255)), random32()));
          6: void'(u_axi.post_read(WINDOW_BASE + 16'(4 * random_range(0, 2047))));
          7: void'(u_axi.post_read(TWIDDLE_BASE + 16'(4 * random_range(0, 511))));
          8: void'(u_axi.post_read(HIST_BASE + 16'(4 * random_range(0, 255))));
          default: void'(u_axi.post_read(16'(4 * random_range(0, 10))));
        endcase
        cycles(random_range(1, 400));
      end
    endtask

    static task test_random_reset();
      int follow;
      int kind;
      logic [31:0] value;
      logic [2:0] resp;
      startup();
      load_rams();
      load_case("noise");
      for (int round = 0; round < 3; round++) begin
        string what;
        kind = (round + seed) % 3;
        what = (kind == 0) ? "core reset from random state" : (kind == 1) ? "axi reset from random state" : "both resets from random state";
        note(what);

        // Random samples, subcarriers, DMA and register traffic
        u_dma.ignore = 1'b1;
        u_dma.ready_mode = 3;
        u_demod.gap_mode = 1;
        u_axi.skew_mode = 1;
        u_axi.bready_mode = 3;
        u_axi.rready_mode = 3;
        for (int s = 0; s < 4; s++)
          void'(u_demod.post_symbol(random_range(0, 4000), (random32() % 2 == 0) ? 4096 : 8192, 7000 + 10 * round + s));
        u_source.mode = 3;
        random_traffic(random_range(3000, 20000));

        // Reset at its minimum length in mid-traffic
        if (kind == 0)
          core_reset_pulse(16, 1'b1, REG_ID, follow);
        else
          axi_reset_pulse(8, kind == 2, 1'b1, REG_ID, follow);
        u_axi.wait_read(follow, resp, value);
        if (!(resp == RESP_OKAY && value == ID_VALUE) && !(resp == RESP_SLVERR && value == 32'h0))
          fail($sformatf("%s: read in the first cycle after the reset: %s data %h", what, resp_name(resp), value));
        u_axi.wait_idle();
        // Register traffic posted before an AXI reset is dropped with it, so the reset values show
        if (kind != 0) begin
          expect_read(REG_CTRL, 32'h0, 32'hFFFF_FFFF, {what, ": CTRL"});
          expect_read(REG_AVERAGE, 32'h0, 32'hFFFF_FFFF, {what, ": AVERAGE"});
          expect_read(REG_SCALE, SCALE_RESET, 32'hFFFF_FFFF, {what, ": SCALE"});
          expect_read(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, {what, ": IRQ_ENABLE"});
        end
        if (kind == 2) begin
          wait_status(STATUS_CORE_RESET, 32'h0, 200, what, value);
          expect_read(REG_AVERAGE_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": AVERAGE_COUNT"});
          expect_read(REG_DROP_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": DROP_COUNT"});
          expect_read(REG_OVERFLOW_COUNT, 32'h0, 32'hFFFF_FFFF, {what, ": OVERFLOW_COUNT"});
        end

        // Quiet everything and stop whatever runs
        u_source.mode = 0;
        if (u_demod.symbol_current < u_demod.symbols_posted)
          u_demod.symbols_posted = u_demod.symbol_current + 1;
        u_demod.wait_idle(40000, what);
        u_axi.skew_mode = 0;
        u_axi.bready_mode = 0;
        u_axi.rready_mode = 0;
        write_ctrl(32'h0);
        wait_engine_idle(what);
        cycles(300);
        u_dma.ignore = 1'b0;
        u_dma.keep_averages(u_dma.expect_done);

        // Everything works again
        expect_read(REG_ID, ID_VALUE, 32'hFFFF_FFFF, {what, ": ID"});
        write_ok(REG_SCALE, {12'h0, case_mag_shift, 4'h0, case_fft_shift});
        write_ok(REG_IRQ_ENABLE, 32'h0);
        read_ok(REG_AVERAGE_COUNT, value);
        average_count_expected = int'(value);
        read_ok(REG_DROP_COUNT, value);
        drop_count_expected = int'(value);
        read_ok(REG_OVERFLOW_COUNT, value);
        overflow_seen = value != 0;
        hist_clear(what);
        hist_enable(1'b1);
        spectrum_capture(1, 2, random_range(0, 7), 0, {what, ": capture after"});
        hist_enable(1'b0);
        hist_check(1'b0, {what, ": histogram after"});
      end
    endtask

    // OVERFLOW_COUNT must rise over a capture whose frames clamp and stay put over one whose frames do not
    static task overflow_capture(input int frames, input int first, input int gaps, input string what);
      logic [31:0] start_count;
      logic [31:0] end_count;
      logic clamps;
      clamps = frames_overflow(first, frames);
      read_ok(REG_OVERFLOW_COUNT, start_count);
      spectrum_capture(1, frames, first, gaps, what);
      read_ok(REG_OVERFLOW_COUNT, end_count);
      if (clamps && end_count == start_count)
        fail($sformatf("%s: OVERFLOW_COUNT stayed at %0d over frames that clamp", what, start_count));
      if (!clamps && end_count != start_count)
        fail($sformatf("%s: OVERFLOW_COUNT moved from %0d to %0d over frames without a clamp", what, start_count, end_count));
    endtask

    static task overflow_case(input string name, input int marked, input logic each);
      load_case(name);
      if (marked >= 0 && case_config[3][0] != marked[0])
        fail($sformatf("case %s: config.hex overflow flag %0d, expected %0d", name, case_config[3][0], marked));
      if (each)
        for (int f = 0; f < case_frames; f++)
          overflow_capture(1, f, 0, $sformatf("case %s frame %0d", name, f));
      else
        overflow_capture(case_frames, 0, 0, {"case ", name});
    endtask

    // One full-scale frame and part of the next, stopped, which leaves clamping data in the pipeline
    static task clamping_capture(input string what);
      int averages;
      load_case("fullscale");
      write_ok(REG_AVERAGE, 32'd0);
      write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN, 1'b0, what);
      averages = expect_spectrum(1, 1, 3);
      u_source.start_frames(3, 1, 0, 1, 2500);
      u_source.wait_idle(2 * 4096 + 2000, what);
      stop_capture(60000, what);
      u_dma.wait_done(40000, what);
      finish_capture(averages, 1'b1, what);
    endtask

    // Data left in the pipeline by a stop belongs to no frame, so the captures after it must not count its clamps
    static task stale_clamp(input int gaps, input string what);
      logic [31:0] start_count;
      logic [31:0] end_count;
      clamping_capture({what, ": clamping capture"});
      load_case("impulse");
      overflow_capture(2, 6, gaps, {what, ": clean capture"});

      // Captures of 1 to 8 zero samples end with no complete frame and so without a flush, and
      // each leaves the stale data at another place in the pipeline for the next start
      clamping_capture({what, ": clamping capture"});
      load_case("impulse");
      read_ok(REG_OVERFLOW_COUNT, start_count);
      for (int length = 1; length <= 8; length++) begin
        write_ok(REG_IRQ_STATUS, 32'hF);
        start_capture(CTRL_RUN, 1'b0, {what, ": short capture"});
        u_source.start_frames(0, 0, gaps, 1, length);
        u_source.wait_idle(100, {what, ": short capture"});
        cycles(40);
        stop_capture(20000, {what, ": short capture"});
        finish_capture(0, 1'b0, $sformatf("%s: capture of %0d samples", what, length));
      end
      read_ok(REG_OVERFLOW_COUNT, end_count);
      if (end_count != start_count)
        fail($sformatf("%s: OVERFLOW_COUNT moved from %0d to %0d over captures without a frame", what, start_count, end_count));
    endtask

    static task test_overflow();
      startup();
      load_rams();
      overflow_case("tones", 0, 1'b0);
      overflow_case("edge", 0, 1'b0);
      overflow_case("impulse", -1, 1'b0);
      overflow_case("fullscale", 1, 1'b0);
      overflow_case("clamp", 1, 1'b1);
      stale_clamp(1, "stale data, valid every other cycle");
      stale_clamp(2, "stale data, random gaps");
    endtask

    // RxMER average of one subcarrier, then a spectrum capture with gaps
    // The last RxMER update of the pass goes to the lane of index, and the
    // first spectrum average must not carry its power.
    static task rxmer_then_spectrum(input int index, input int gaps, input logic change, input string what);
      int slot;
      int averages;
      int start_errors;

      // Resync, one subcarrier in pass 0, then one outside the pass that ends the symbol
      load_case("tones");
      write_ok(REG_AVERAGE, 32'd0);
      write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN | CTRL_MODE, 1'b0, {what, ": RxMER"});
      u_demod.stream[0] = {1'b1, 13'd5, 24'h00_0000};
      u_demod.stream[1] = {1'b0, 13'(index), 24'h70_0000};
      u_demod.stream[2] = {1'b1, 13'd5000, 24'h00_0003};
      slot = u_dma.new_average();
      u_dma.add_bin(slot, index, 32'h0070_0000);
      u_dma.push_average();
      u_demod.play_stream(3);
      u_demod.wait_idle(4000, {what, ": RxMER"});
      u_dma.wait_done(12000, {what, ": RxMER"});

      // Stop and start, or change the mode while running
      if (change) begin
        average_count_expected = average_count_expected + 1;
        start_capture(CTRL_RUN, 1'b1, {what, ": mode change"});
      end else begin
        stop_capture(20000, {what, ": RxMER"});
        finish_capture(1, 1'b0, {what, ": RxMER"});
        start_capture(CTRL_RUN, 1'b0, what);
      end

      // Two frames, one average each
      start_errors = errors;
      averages = expect_spectrum(1, 2, 0);
      u_source.start_frames(0, 2, gaps, 1);
      u_source.wait_idle(2 * 4096 * 6 + 2000, what);
      stop_capture(60000, what);
      u_dma.wait_done(40000, what);
      if (errors != start_errors)
        fail($sformatf("%s: spectrum averages after the RxMER capture differ from the model (RxMER power of bin %0d left in lane %0d)",
                       what, index, index / 1024));
      finish_capture(averages, frames_overflow(0, 2), what);
    endtask

    static task first_average_checks();
      rxmer_then_spectrum(3081, 1, 1'b0, "first average, lane 3, valid every second cycle");
      rxmer_then_spectrum(1041, 5, 1'b0, "first average, lane 1, valid every third cycle");
      rxmer_then_spectrum(2065, 6, 1'b0, "first average, lane 2, valid every fifth cycle");
      rxmer_then_spectrum(3081, 1, 1'b1, "first average after a mode change, lane 3");
    endtask

    // Stop written while the sweep of average 0 runs, with average 1 already finished
    // Average 1 is one subcarrier with rxmer_last, taken two cycles after the
    // end of average 0 and so before rxmer_ready falls for the sweep.
    static task stop_in_sweep(input int delay, input string what);
      int id;
      int base;
      int lasts;
      int slot;
      longint deadline;
      logic [31:0] value;
      string problems;

      // Start with the demodulator offering in every cycle
      u_demod.gap_mode = 0;
      u_dma.ready_mode = 0;
      write_ok(REG_AVERAGE, 32'd0);
      write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN | CTRL_MODE, 1'b0, what);
      base = u_dma.expect_done;
      lasts = u_dma.lasts;

      // Resync, average 0 over subcarriers 100 to 149, average 1 of subcarrier 701
      id = symbol_serial;
      symbol_serial = symbol_serial + 3;
      slot = u_dma.new_average();
      for (int index = 100; index < 150; index++)
        u_dma.add_bin(slot, index, {8'h0, subcarrier_power(id + 1, index)});
      u_dma.push_average();
      slot = u_dma.new_average();
      u_dma.add_bin(slot, 701, {8'h0, subcarrier_power(id + 2, 701)});
      u_dma.push_average();
      void'(u_demod.post_symbol(5, 6, id));
      void'(u_demod.post_symbol(100, 150, id + 1));
      void'(u_demod.post_symbol(701, 702, id + 2));
      u_demod.wait_idle(4000, what);

      // Stop while the sweep runs
      cycles(delay);
      write_ctrl(CTRL_MODE);
      if (u_dma.expect_done != base)
        fail($sformatf("%s: average 0 was complete at the DMA before the stop, so the stop missed the sweep", what));
      wait_status(STATUS_BUSY, 32'h0, 20000, what, value);

      // Both averages count before BUSY falls
      problems = "";
      read_ok(REG_AVERAGE_COUNT, value);
      if (value != 32'(average_count_expected + 2))
        problems = {problems, $sformatf(", AVERAGE_COUNT %0d after BUSY fell, expected %0d", value, average_count_expected + 2)};
      average_count_expected = int'(value);
      read_ok(REG_IRQ_STATUS, value);
      if (!value[3])
        problems = {problems, $sformatf(", IRQ_STATUS %h without STOPPED", value)};

      // Both averages reach the DMA
      deadline = cycle + 6000;
      while (u_dma.expect_done < u_dma.expect_pushed && cycle < deadline)
        cycles(1);
      if (u_dma.expect_done < u_dma.expect_pushed) begin
        problems = {problems, $sformatf(", %0d of 2 averages sent", u_dma.expect_done - base)};
        u_dma.keep_averages(u_dma.expect_done);
      end
      if (u_dma.lasts - lasts != 2)
        problems = {problems, $sformatf(", %0d beats with result_last, expected 2", u_dma.lasts - lasts)};
      if (problems != "")
        fail($sformatf("%s: average 1, finished before the stop, was not delivered whole%s", what, problems));
      else
        note($sformatf("%s: both averages counted before BUSY fell and sent", what));
      write_ok(REG_IRQ_STATUS, 32'hF);
    endtask

    static task stop_sweep_checks();
      stop_in_sweep(0, "stop at the start of an RxMER sweep");
      stop_in_sweep(700, "stop in the middle of an RxMER sweep");
      stop_in_sweep(1500, "stop late in an RxMER sweep");
    endtask

    // Write that waits for room for its response, and a read of the same word behind it
    // BREADY is held low, so the responses of two earlier writes fill the
    // slice and the third write is taken but cannot start.
    static task held_write_read(input int front, input int target, input int delay, output logic wrong);
      logic [15:0] addr;
      logic [31:0] old_word;
      logic [31:0] new_word;
      logic [31:0] data;
      logic [2:0] resp;
      int tickets [3];
      int tr;
      longint deadline;
      string kind;
      wrong = 1'b0;

      // Word under test and its old value
      case (target)
        0: begin
          addr = WINDOW_BASE + 16'(4 * (600 + delay));
          kind = "WINDOW";
        end
        1: begin
          addr = HIST_BASE + 16'(4 * (100 + delay));
          kind = "HIST";
        end
        default: begin
          addr = TWIDDLE_BASE + 16'(4 * (300 + delay));
          kind = "TWIDDLE";
        end
      endcase
      read_ok(addr, old_word);
      new_word = old_word ^ 32'h0000_5A5A;

      // Hold BREADY low and fill the response slice
      u_axi.wait_idle();
      u_axi.bready_mode = 4;
      cycles(4);
      case (front)
        0: begin
          tickets[0] = u_axi.post_write(WINDOW_BASE + 16'(4 * 40), {16'h0, coef[40]});
          tickets[1] = u_axi.post_write(WINDOW_BASE + 16'(4 * 41), {16'h0, coef[41]});
        end
        1: begin
          tickets[0] = u_axi.post_write(REG_AVERAGE, 32'h0);
          tickets[1] = u_axi.post_write(WINDOW_BASE + 16'(4 * 42), {16'h0, coef[42]});
        end
        2: begin
          tickets[0] = u_axi.post_write(TWIDDLE_BASE + 16'(4 * 7), twiddle[7]);
          tickets[1] = u_axi.post_write(REG_IRQ_ENABLE, 32'h0);
        end
        default: begin
          tickets[0] = u_axi.post_write(REG_IRQ_ENABLE, 32'h0);
          tickets[1] = u_axi.post_write(REG_AVERAGE, 32'h0);
        end
      endcase
      tickets[2] = u_axi.post_write(addr, new_word);

      // Read delay AXI cycles after the write's address and data are taken
      deadline = cycle + 400;
      while (!(u_axi.aw_sent > tickets[2] && u_axi.w_sent > tickets[2]) && cycle < deadline)
        cycles(1);
      if (cycle >= deadline)
        fail($sformatf("read after held write: write to %h not taken with BREADY low", addr));
      repeat (delay) @(posedge clk_axi);
      @(negedge clk_core);
      tr = u_axi.post_read(addr);

      // Release BREADY once the read is answered or has had time to be
      deadline = cycle + 80;
      while (u_axi.read_done <= tr && cycle < deadline)
        cycles(1);
      u_axi.bready_mode = 0;
      u_axi.wait_idle();

      // The read must return the value written
      resp = u_axi.read_resp[tr % 4096];
      data = u_axi.read_data[tr % 4096];
      for (int j = 0; j < 3; j++)
        if (u_axi.write_resp[tickets[j] % 4096] != RESP_OKAY)
          fail($sformatf("read after held write: write %0d of front %0d answered %s", j, front,
                         resp_name(u_axi.write_resp[tickets[j] % 4096])));
      if (resp != RESP_OKAY || data != new_word) begin
        wrong = 1'b1;
        if (read_order_wrong < 2)
          fail($sformatf("read after held write: %s read %0d AXI cycles after a write of %h to %h was taken returned %s %h (front %0d)",
                         kind, delay, new_word, addr, resp_name(resp), data, front));
      end
      axi_write(addr, old_word, RESP_OKAY, "read after held write: restore");
    endtask

    static task read_after_write_checks();
      int cases;
      logic wrong;
      wait_engine_idle("read after held write");
      read_order_wrong = 0;
      cases = 0;
      for (int front = 0; front < 4; front++)
        for (int target = 0; target < 3; target++)
          for (int delay = 0; delay <= 12; delay++) begin
            held_write_read(front, target, delay, wrong);
            cases++;
            if (wrong)
              read_order_wrong++;
          end
      if (read_order_wrong != 0)
        fail($sformatf("read after held write: %0d of %0d reads were performed ahead of the complete write and returned the old value",
                       read_order_wrong, cases));
      else
        note($sformatf("read after held write: %0d reads returned the value written", cases));
    endtask

    // Core edges from this falling edge to the one that takes sample position of the frame at the pins
    static function int edges_to_sample(int position);
      int left;
      int k;
      logic phase;
      longint count;
      left = position - u_source.position + 1;
      k = 0;
      phase = u_source.phase;
      count = u_source.cycle;
      while (left > 0) begin
        k++;
        phase = ~phase;
        count++;
        case (u_source.gap_mode)
          1: if (phase) left--;
          5: if (count % 3 == 0) left--;
          6: if (count % 5 == 0) left--;
          default: left--;
        endcase
      end
      return k + 1;
    endfunction

    // One spectrum capture of impulse frames, each with a timed coefficient write
    // The coefficient of the impulse is 0 until the write of its value from
    // the window table, so a frame that used the old coefficient is all zero.
    static task window_write_capture(input int gaps, input int count, input int frames [16], input int targets [16],
                                     input string what);
      int p;
      int k;
      int e;
      int t;
      int bad;
      int zero_bins;
      int trial;
      int tries;
      int aim;
      int attempts;
      int lead [2];
      int played [16];
      int measured [16];
      int post_phase;
      realtime post_ns;
      realtime done_ns;
      longint deadline;
      logic [2:0] resp;
      string mark;

      // Zero the coefficient of the first impulse and measure the write's length in both phases
      lead[0] = 20;
      lead[1] = 20;
      k = 4095 - window_impulse[frames[0]];
      for (int j = 0; j < 2; j++) begin
        post_phase = clk_axi;
        post_ns = $realtime;
        t = u_axi.post_write(WINDOW_BASE + 16'(4 * k), 32'h0);
        u_axi.wait_write(t, resp);
        lead[post_phase] = int'((response_ns - post_ns) / period_ns + 0.5);
        cycles(1);
      end

      // Start a capture of up to 15 frames, one average each, beats judged here
      write_ok(REG_AVERAGE, 32'd0);
      write_ok(REG_IRQ_STATUS, 32'hF);
      start_capture(CTRL_RUN, 1'b0, what);
      u_dma.ignore = 1'b1;
      record_beats = 1'b1;
      recorded_averages = 0;
      recorded_beat = 0;
      recorded_last_errors = 0;
      u_source.start_frames(0, 15, gaps, 1);
      u_source.frame_list[0] = frames[0];

      // One frame per attempt; an attempt that misses its distance is repeated with a corrected aim
      trial = 0;
      tries = 0;
      aim = targets[0];
      attempts = 0;
      while (trial < count && attempts < 15) begin
        played[attempts] = frames[trial];
        p = window_impulse[frames[trial]];
        k = 4095 - p;

        // Put the response on an AXI edge the aimed distance before the impulse
        while (u_source.frame_sent < attempts || u_source.position < p - 64)
          cycles(1);
        e = edges_to_sample(p);
        if (gaps == 0 && (clk_axi ^ ((e - aim) % 2 != 0)) != 1'b1) begin
          u_source.pause = 1;
          cycles(1);
        end
        e = edges_to_sample(p);
        while (e - lead[clk_axi] > aim) begin
          cycles(1);
          e = edges_to_sample(p);
        end
        post_phase = clk_axi;
        post_ns = $realtime;
        t = u_axi.post_write(WINDOW_BASE + 16'(4 * k), {16'h0, coef[k]});
        u_axi.wait_write(t, resp);
        done_ns = response_ns;
        lead[post_phase] = int'((done_ns - post_ns) / period_ns + 0.5);
        if (resp != RESP_OKAY)
          fail($sformatf("%s: coefficient write answered %s", what, resp_name(resp)));

        // Distance from the response to the impulse at the pins
        while (u_source.frame_sent == attempts && u_source.position <= p)
          cycles(1);
        cycles(2);
        measured[attempts] = int'((impulse_ns - done_ns) / period_ns);

        // Next attempt: the same trial again, or the next one
        tries++;
        if (measured[attempts] != targets[trial] && tries < 3 && (gaps == 0 || measured[attempts] < targets[trial] - 1 ||
                                                                 measured[attempts] > targets[trial] + 1))
          aim = aim + targets[trial] - measured[attempts];
        else begin
          trial++;
          tries = 0;
          aim = targets[trial % 16];
        end
        attempts++;

        // Zero the next coefficient now that this impulse has passed
        if (trial < count && attempts < 15) begin
          u_source.frame_list[attempts] = frames[trial];
          k = 4095 - window_impulse[frames[trial]];
          post_phase = clk_axi;
          post_ns = $realtime;
          t = u_axi.post_write(WINDOW_BASE + 16'(4 * k), 32'h0);
          u_axi.wait_write(t, resp);
          lead[post_phase] = int'((response_ns - post_ns) / period_ns + 0.5);
        end
      end
      if (trial < count)
        fail($sformatf("%s: %0d of %0d distances tried within 15 frames", what, trial, count));

      // End the frames after the last attempt
      u_source.frame_total = attempts;
      u_source.wait_idle(4096 * 4, what);
      stop_capture(60000, what);
      deadline = cycle + 8000;
      while (recorded_averages < attempts && cycle < deadline)
        cycles(1);
      cycles(20);
      record_beats = 1'b0;
      u_dma.ignore = 1'b0;
      if (recorded_averages != attempts)
        fail($sformatf("%s: %0d averages recorded, expected %0d", what, recorded_averages, attempts));
      finish_capture(attempts, 1'b0, what);
      if (recorded_last_errors != 0)
        fail($sformatf("%s: %0d beats with result_last misplaced", what, recorded_last_errors));

      // Every frame whose write was answered before its impulse uses the new coefficient
      for (int i = 0; i < attempts; i++) begin
        p = window_impulse[played[i]];
        bad = 0;
        zero_bins = 0;
        for (int b = 0; b < 4096; b++) begin
          if (recorded[i][b] != {8'h0, power[played[i] * 4096 + b]})
            bad++;
          if (recorded[i][b] == 32'h0)
            zero_bins++;
        end
        window_trials++;
        mark = "";
        if (bad != 0)
          mark = (zero_bins == 4096) ? " old" : " wrong";
        window_covered = {window_covered, $sformatf(" %0d/%0d%s", p % 8, measured[i], mark)};
        if (measured[i] >= 1 && bad != 0) begin
          window_wrong++;
          if (window_wrong <= 2)
            fail($sformatf("%s: impulse at %0d (slot %0d), write response %0d cycles before it: %0d bins differ from the new coefficient%s",
                           what, p, p % 8, measured[i], bad, (zero_bins == 4096) ? ", all zero as with the old one" : ""));
        end else if (measured[i] < 1 && bad != 0 && zero_bins != 4096)
          fail($sformatf("%s: impulse at %0d, write response %0d cycles after it: frame is neither the old nor the new coefficient's",
                         what, p, -measured[i]));
      end
    endtask

    static task window_write_checks();
      int frames [16];
      int targets [16];
      int slot_six;
      int slot_seven;
      load_case("impulse");
      for (int f = 0; f < 8; f++) begin
        window_impulse[f] = -1;
        for (int n = 0; n < 4096 && window_impulse[f] < 0; n++)
          if (u_source.samples[f * 4096 + n] != 24'h0)
            window_impulse[f] = n;
        if (window_impulse[f] < 2048)
          fail($sformatf("window write: impulse of frame %0d at %0d, not in the second half", f, window_impulse[f]));
      end
      window_trials = 0;
      window_wrong = 0;
      window_covered = "";

      // Samples every cycle: rows at slots 6 and 7 close to the fetch, and slots 0, 2 and 4
      frames = '{2, 2, 7, 7, 7, 6, 5, 0, 2, 0, 0, 0, 0, 0, 0, 0};
      targets = '{1, 2, 1, 2, 3, 1, 1, 1, 5, 0, 0, 0, 0, 0, 0, 0};
      window_write_capture(0, 9, frames, targets, "window write, valid every cycle");

      // Gaps spread a row over more cycles after its fetch
      frames = '{6, 5, 2, 7, 2, 7, 5, 0, 0, 0, 0, 0, 0, 0, 0, 0};
      targets = '{1, 3, 5, 8, 12, 16, 18, 0, 0, 0, 0, 0, 0, 0, 0, 0};
      window_write_capture(1, 7, frames, targets, "window write, valid every second cycle");
      frames = '{6, 5, 2, 7, 2, 7, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
      targets = '{2, 5, 9, 14, 18, 20, 0, 0, 0, 0, 0, 0, 0, 0, 0, 0};
      window_write_capture(5, 6, frames, targets, "window write, valid every third cycle");

      note($sformatf("window write: slot and distance in cycles of each frame:%s", window_covered));
      if (window_wrong != 0)
        fail($sformatf("window write: %0d of %0d frames used the old coefficient although its write was answered before the impulse",
                       window_wrong, window_trials));
    endtask

    static task test_first_average();
      startup();
      load_rams();
      first_average_checks();
    endtask

    static task test_stop_sweep();
      startup();
      load_rams();
      stop_sweep_checks();
    endtask

    static task test_read_after_write();
      startup();
      load_rams();
      read_after_write_checks();
    endtask

    static task test_window_write();
      startup();
      load_rams();
      window_write_checks();
    endtask

    // The four hazards in one run
    static task test_hazards();
      startup();
      load_rams();
      first_average_checks();
      stop_sweep_checks();
      read_after_write_checks();
      window_write_checks();
    endtask

  endclass

  // Run
  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("cases=%s", case_root));
    seed_random(seed);
    note($sformatf("test %s, seed %0d, clk_core period %0.3f ns", test_name, seed, period_ns));
    case (test_name)
      "workload": bench::test_workload();
      "average": bench::test_average();
      "gaps": bench::test_gaps();
      "rxmer": bench::test_rxmer();
      "drain": bench::test_drain();
      "hist": bench::test_hist();
      "registers": bench::test_registers();
      "first_average": bench::test_first_average();
      "stop_sweep": bench::test_stop_sweep();
      "read_after_write": bench::test_read_after_write();
      "window_write": bench::test_window_write();
      "hazards": bench::test_hazards();
      "resets": bench::test_resets();
      "random_reset": bench::test_random_reset();
      "overflow": bench::test_overflow();
      default:        fail($sformatf("unknown test %s", test_name));
    endcase
    bench::cycles(20);
    note($sformatf("test %s finished at cycle %0d with %0d errors", test_name, cycle, errors));
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
