// Greisen-PNM unknowns at the control outputs after reset
`timescale 1ns/1ps

module xprop_tb;

  // Clocks
  // clk_axi toggles on every rising edge of clk_core, so its rising edges
  // fall on every second core edge.
  logic clk_core = 1'b0;
  logic clk_axi = 1'b0;
  always begin
    #0.471;
    clk_core = 1'b1;
    clk_axi = ~clk_axi;
    #0.470;
    clk_core = 1'b0;
  end

  // Inputs held at known values
  logic              core_rst_n = 1'b1;
  logic              axi_rst_n = 1'b1;
  logic              sample_valid = 1'b0;
  logic [11:0]       sample_i = 12'd0;
  logic [11:0]       sample_q = 12'd0;
  logic              rxmer_valid = 1'b0;
  logic [12:0]       rxmer_index = 13'd0;
  logic [23:0]       rxmer_power = 24'd0;
  logic              rxmer_last = 1'b0;
  logic              result_ready = 1'b1;
  logic              s_axi_awvalid = 1'b0;
  logic [15:0]       s_axi_awaddr = 16'd0;
  logic              s_axi_wvalid = 1'b0;
  logic [31:0]       s_axi_wdata = 32'd0;
  logic [3:0]        s_axi_wstrb = 4'hF;
  logic              s_axi_bready = 1'b1;
  logic              s_axi_arvalid = 1'b0;
  logic [15:0]       s_axi_araddr = 16'd0;
  logic              s_axi_rready = 1'b1;
  logic              scan_en = 1'b0;
  logic              scan_mode = 1'b0;
  logic [7:0]        scan_in = 8'd0;

  // Outputs
  logic              rxmer_ready;
  logic              result_valid;
  logic [127:0]      result_data;
  logic              result_last;
  logic              s_axi_awready;
  logic              s_axi_wready;
  logic              s_axi_bvalid;
  logic [1:0]        s_axi_bresp;
  logic              s_axi_arready;
  logic              s_axi_rvalid;
  logic [31:0]       s_axi_rdata;
  logic [1:0]        s_axi_rresp;
  logic              irq;
  logic [7:0]        scan_out;

  pnm dut (
    .clk_core(clk_core),
    .clk_axi(clk_axi),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .sample_valid(sample_valid),
    .sample_i(sample_i),
    .sample_q(sample_q),
    .rxmer_valid(rxmer_valid),
    .rxmer_ready(rxmer_ready),
    .rxmer_index(rxmer_index),
    .rxmer_power(rxmer_power),
    .rxmer_last(rxmer_last),
    .result_valid(result_valid),
    .result_ready(result_ready),
    .result_data(result_data),
    .result_last(result_last),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Checking windows, opened once a reset has acted
  logic  check_core = 1'b0;
  logic  check_axi = 1'b0;
  int    errors = 0;
  int    checked = 0;
  int    counts[11];
  string names[11] = '{"rxmer_ready", "result_valid", "result_last",
                       "s_axi_awready", "s_axi_wready", "s_axi_arready",
                       "s_axi_bvalid", "s_axi_rvalid", "irq",
                       "s_axi_bresp", "s_axi_rresp"};
  string phase = "power-up";

  // Report one unknown output
  task automatic unknown(input int index, input logic [1:0] value);
    errors++;
    counts[index]++;
    if (errors <= 20)
      $display("xprop: %s: %s is %b at %0.3f ns", phase, names[index], value, $realtime);
  endtask

  // Sample the outputs in the middle of every core cycle
  // Icarus gets $isunknown wrong on a concatenation, so each group is
  // reduced with XOR and compared with X instead.
  always @(negedge clk_core) begin
    if (check_core) begin
      checked++;
      if ((^rxmer_ready) === 1'bx)
        unknown(0, rxmer_ready);
      if ((^result_valid) === 1'bx)
        unknown(1, result_valid);
      if ((^result_last) === 1'bx)
        unknown(2, result_last);
    end
    if (check_axi) begin
      if ((^s_axi_awready) === 1'bx)
        unknown(3, s_axi_awready);
      if ((^s_axi_wready) === 1'bx)
        unknown(4, s_axi_wready);
      if ((^s_axi_arready) === 1'bx)
        unknown(5, s_axi_arready);
      if ((^s_axi_bvalid) === 1'bx)
        unknown(6, s_axi_bvalid);
      if ((^s_axi_rvalid) === 1'bx)
        unknown(7, s_axi_rvalid);
      if ((^irq) === 1'bx)
        unknown(8, irq);
      if (s_axi_bvalid === 1'b1 && (^s_axi_bresp) === 1'bx)
        unknown(9, s_axi_bresp);
      if (s_axi_rvalid === 1'b1 && (^s_axi_rresp) === 1'bx)
        unknown(10, s_axi_rresp);
    end
  end

  // Count the responses whose code was checked
  int responses = 0;
  always @(posedge clk_axi) begin
    if (check_axi && ((s_axi_bvalid === 1'b1 && s_axi_bready) || (s_axi_rvalid === 1'b1 && s_axi_rready)))
      responses++;
  end

  // Wait for rising edges of one clock
  task automatic core_edges(input int count);
    repeat (count) @(posedge clk_core);
  endtask

  task automatic axi_edges(input int count);
    repeat (count) @(posedge clk_axi);
  endtask

  // Write IRQ_ENABLE with its reset value and read STATUS
  // The two accesses make the response codes appear, so that their check is
  // not vacuous. Each handshake is sampled at a rising AXI edge and the
  // inputs change at the falling one. No response in 200 AXI cycles fails.
  task automatic accesses();
    int wait_cycles;
    @(negedge clk_axi);
    s_axi_awvalid = 1'b1;
    s_axi_awaddr = 16'h0018;
    s_axi_wvalid = 1'b1;
    s_axi_wdata = 32'd0;
    wait_cycles = 0;
    while (s_axi_bvalid !== 1'b1 && wait_cycles < 200) begin
      @(posedge clk_axi);
      if (s_axi_awready === 1'b1)
        s_axi_awvalid <= 1'b0;
      if (s_axi_wready === 1'b1)
        s_axi_wvalid <= 1'b0;
      @(negedge clk_axi);
      wait_cycles++;
    end
    if (wait_cycles >= 200) begin
      errors++;
      $display("xprop: %s: write to IRQ_ENABLE got no response", phase);
    end
    @(negedge clk_axi);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_arvalid = 1'b1;
    s_axi_araddr = 16'h0010;
    wait_cycles = 0;
    while (s_axi_rvalid !== 1'b1 && wait_cycles < 200) begin
      @(posedge clk_axi);
      if (s_axi_arready === 1'b1)
        s_axi_arvalid <= 1'b0;
      @(negedge clk_axi);
      wait_cycles++;
    end
    if (wait_cycles >= 200) begin
      errors++;
      $display("xprop: %s: read of STATUS got no response", phase);
    end
    @(negedge clk_axi);
    s_axi_arvalid = 1'b0;
  endtask

  // Reset sequence
  // Each window opens at the edge where the reset tree has reached the logic
  // (the fourth core edge and the third AXI edge that sample the pin low) and
  // stays open to the end. With +fault the AXI reset is left out of the
  // power-up, so the AXI outputs are never reset and the check must fail.
  int core_cycles_after = 2600;
  int axi_cycles_after = 200;
  bit fault = 1'b0;
  initial begin
    fault = $test$plusargs("fault");
    void'($value$plusargs("core_cycles=%d", core_cycles_after));

    // Power-up with both resets
    $display("xprop: power-up, both resets low for 21 core cycles");
    core_rst_n = 1'b0;
    axi_rst_n = fault ? 1'b1 : 1'b0;
    fork
      begin
        core_edges(4);
        check_core = 1'b1;
      end
      begin
        axi_edges(3);
        check_axi = 1'b1;
      end
    join
    core_edges(16);
    @(negedge clk_core);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    core_edges(core_cycles_after);
    accesses();
    $display("xprop: power-up done, %0d core cycles checked", checked);

    // Core reset alone, at its minimum length
    phase = "core reset";
    $display("xprop: core reset alone, 16 core cycles");
    @(negedge clk_core);
    core_rst_n = 1'b0;
    core_edges(16);
    @(negedge clk_core);
    core_rst_n = 1'b1;
    core_edges(core_cycles_after);
    accesses();
    $display("xprop: core reset done, %0d core cycles checked", checked);

    // AXI reset alone, at its minimum length
    phase = "axi reset";
    $display("xprop: axi reset alone, 8 axi cycles");
    @(negedge clk_axi);
    axi_rst_n = 1'b0;
    axi_edges(8);
    @(negedge clk_axi);
    axi_rst_n = 1'b1;
    axi_edges(axi_cycles_after);
    accesses();
    $display("xprop: axi reset done, %0d core cycles checked", checked);

    // Sum up by output
    foreach (counts[index])
      if (counts[index] > 0)
        $display("xprop: %s unknown in %0d samples", names[index], counts[index]);
    $display("xprop: %0d responses checked", responses);
    if (errors == 0 && checked > 0 && responses >= 6)
      $display("xprop: PASS, no unknown control output in %0d core cycles", checked);
    else
      $display("xprop: FAIL, %0d unknown control output samples or missing responses", errors);
    $finish;
  end

endmodule
