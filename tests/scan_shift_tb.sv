// Greisen-PNM scan shift through every chain
`timescale 1ns/10ps

module scan_shift_tb;

  localparam int CHAINS = 8;
  localparam int COMPARED = 256;
  localparam int LONGEST = 16384;

  // Shift clock
  // Both clocks shift at one rate from one source, as in the shift mode's
  // constraints, so one signal drives both ports.
  logic clock = 1'b0;
  always #5 clock = ~clock;

  // Functional inputs held at 0, test controls at 1
  logic [7:0]   scan_in = 8'd0;
  logic [7:0]   scan_out;
  logic         rxmer_ready;
  logic         result_valid;
  logic [127:0] result_data;
  logic         result_last;
  logic         s_axi_awready;
  logic         s_axi_wready;
  logic         s_axi_bvalid;
  logic [1:0]   s_axi_bresp;
  logic         s_axi_arready;
  logic         s_axi_rvalid;
  logic [31:0]  s_axi_rdata;
  logic [1:0]   s_axi_rresp;
  logic         irq;

  pnm dut (
    .clk_core(clock),
    .clk_axi(clock),
    .core_rst_n(1'b0),
    .axi_rst_n(1'b0),
    .sample_valid(1'b0),
    .sample_i(12'd0),
    .sample_q(12'd0),
    .rxmer_valid(1'b0),
    .rxmer_ready(rxmer_ready),
    .rxmer_index(13'd0),
    .rxmer_power(24'd0),
    .rxmer_last(1'b0),
    .result_valid(result_valid),
    .result_ready(1'b0),
    .result_data(result_data),
    .result_last(result_last),
    .s_axi_awvalid(1'b0),
    .s_axi_awready(s_axi_awready),
    .s_axi_awaddr(16'd0),
    .s_axi_wvalid(1'b0),
    .s_axi_wready(s_axi_wready),
    .s_axi_wdata(32'd0),
    .s_axi_wstrb(4'd0),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(1'b0),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_arvalid(1'b0),
    .s_axi_arready(s_axi_arready),
    .s_axi_araddr(16'd0),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(1'b0),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .irq(irq),
    .scan_en(1'b1),
    .scan_mode(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Chain table from the netlist trace
  int length [CHAINS];
  bit invert [CHAINS];
  int longest = 0;

  // Shift history, one bit per chain and cycle
  bit history [CHAINS][LONGEST + COMPARED];
  bit [31:0] state [CHAINS];
  bit [31:0] next;
  bit expected;
  int matched [CHAINS];
  int mismatched [CHAINS];
  int first_known [CHAINS];
  int errors = 0;

  initial begin
    // Read the traced lengths and polarities
    // With +fault every chain is taken as one flop longer than traced, so
    // the comparison must fail.
    for (int i = 0; i < CHAINS; i++) begin
      string name;
      int value;
      name = $sformatf("length%0d=%%d", i);
      if (!$value$plusargs(name, value)) begin
        $display("scan: FAIL, no length given for chain %0d", i);
        $finish;
      end
      length[i] = value;
      name = $sformatf("invert%0d=%%d", i);
      if (!$value$plusargs(name, value)) begin
        $display("scan: FAIL, no polarity given for chain %0d", i);
        $finish;
      end
      invert[i] = value;
      if ($test$plusargs("fault"))
        length[i]++;
      if (length[i] > longest)
        longest = length[i];
      state[i] = 32'h9E3779B9 ^ (32'h01000193 * (i + 1));
      matched[i] = 0;
      mismatched[i] = 0;
      first_known[i] = -1;
    end
    if (longest > LONGEST) begin
      $display("scan: FAIL, a chain of %0d flops is longer than the bench's %0d", longest, LONGEST);
      $finish;
    end
    $display("scan: shifting %0d cycles through %0d chains", longest + COMPARED, CHAINS);

    // Shift a pseudo-random pattern into every chain
    for (int cycle = 1; cycle <= longest + COMPARED; cycle++) begin
      for (int i = 0; i < CHAINS; i++) begin
        next = state[i];
        next = next ^ (next << 13);
        next = next ^ (next >> 17);
        next = next ^ (next << 5);
        state[i] = next;
        scan_in[i] = next[0];
        history[i][cycle - 1] = next[0];
      end
      @(posedge clock);
      @(negedge clock);

      // Compare each output with the bit sent one chain length earlier
      for (int i = 0; i < CHAINS; i++) begin
        if (first_known[i] < 0 && (scan_out[i] === 1'b0 || scan_out[i] === 1'b1))
          first_known[i] = cycle;
        if (cycle >= length[i] && matched[i] + mismatched[i] < COMPARED) begin
          expected = history[i][cycle - length[i]] ^ invert[i];
          if (scan_out[i] === expected) begin
            matched[i]++;
          end else begin
            mismatched[i]++;
            if (mismatched[i] <= 3)
              $display("scan: chain %0d cycle %0d: scan_out is %b, %b expected", i, cycle,
                       scan_out[i], expected);
          end
        end
      end
      if (cycle % 500 == 0)
        $display("scan: cycle %0d", cycle);
    end

    // Report every chain
    for (int i = 0; i < CHAINS; i++) begin
      $display("scan: chain %0d: length %0d, %s, first known output at cycle %0d, %0d of %0d bits match",
               i, length[i], invert[i] ? "inverted" : "true", first_known[i], matched[i], COMPARED);
      if (matched[i] != COMPARED)
        errors++;
    end
    if (errors == 0)
      $display("scan: PASS, every chain shifts its pattern through");
    else
      $display("scan: FAIL, %0d chains do not shift as traced", errors);
    $finish;
  end

endmodule
