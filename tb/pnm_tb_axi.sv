// AXI4-Lite master model
`timescale 1ns/1ps

module pnm_tb_axi
  import pnm_tb_pkg::*;
(
  input  logic        clk_axi,
  input  logic        clk_core,
  input  logic        axi_rst_n,
  output logic        s_axi_awvalid,
  input  logic        s_axi_awready,
  output logic [15:0] s_axi_awaddr,
  output logic        s_axi_wvalid,
  input  logic        s_axi_wready,
  output logic [31:0] s_axi_wdata,
  output logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_bvalid,
  output logic        s_axi_bready,
  input  logic [1:0]  s_axi_bresp,
  output logic        s_axi_arvalid,
  input  logic        s_axi_arready,
  output logic [15:0] s_axi_araddr,
  input  logic        s_axi_rvalid,
  output logic        s_axi_rready,
  input  logic [31:0] s_axi_rdata,
  input  logic [1:0]  s_axi_rresp,
  input  logic        irq
);

  localparam int DEPTH = 4096;
  localparam int TIMEOUT = 3000;

  // Ready policies: 0 held high, 1 toggling, 2 raised one cycle after valid, 3 random
  // 4 held low, which keeps write responses in the slices
  int bready_mode = 0;
  int rready_mode = 0;
  // Request skew: 0 address and data together, 1 random delays on each channel
  int skew_mode = 0;
  logic active = 1'b0;

  // Write tickets
  logic [15:0] write_addr [DEPTH];
  logic [31:0] write_data [DEPTH];
  logic [3:0]  write_strb [DEPTH];
  logic [2:0]  write_resp [DEPTH];
  longint      write_aw_cycle [DEPTH];
  longint      write_b_cycle [DEPTH];
  int write_posted = 0;
  int aw_sent = 0;
  int w_sent = 0;
  int write_done = 0;

  // Read tickets
  logic [15:0] read_addr [DEPTH];
  logic [31:0] read_data [DEPTH];
  logic [2:0]  read_resp [DEPTH];
  longint      read_ar_cycle [DEPTH];
  longint      read_r_cycle [DEPTH];
  int read_posted = 0;
  int ar_sent = 0;
  int read_done = 0;

  // Channel state
  longint axi_cycle = 0;
  int aw_wait = 0;
  int w_wait = 0;
  int ar_wait = 0;
  int aw_head = -1;
  int w_head = -1;
  int ar_head = -1;
  int write_stall = 0;
  int read_stall = 0;
  int write_done_q = 0;
  int read_done_q = 0;
  int reset_low = 0;
  int reset_high = 100;
  logic bvalid_q = 1'b0;
  logic bready_q = 1'b0;
  logic [1:0] bresp_q = 2'b00;
  logic rvalid_q = 1'b0;
  logic rready_q = 1'b0;
  logic [1:0] rresp_q = 2'b00;
  logic [31:0] rdata_q = 32'h0;
  int responses_unexpected = 0;

  initial begin
    s_axi_awvalid = 1'b0;
    s_axi_awaddr = 16'h0;
    s_axi_wvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_bready = 1'b0;
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 16'h0;
    s_axi_rready = 1'b0;
  end

  function automatic int pick_delay();
    if (skew_mode == 0)
      return 0;
    if (random32() % 3 == 0)
      return 0;
    return random_range(1, 4);
  endfunction

  function automatic logic next_ready(int mode, logic valid, logic ready);
    case (mode)
      0: return 1'b1;
      1: return ~ready;
      2: return valid & ~ready;
      4: return 1'b0;
      default: return random32() % 2 == 0;
    endcase
  endfunction

  always @(posedge clk_axi) begin
    axi_cycle = axi_cycle + 1;

    if (!axi_rst_n) begin
      // Drop every outstanding transfer, as a master in reset does
      reset_low = reset_low + 1;
      reset_high = 0;
      // Requests posted later in the reset start after it
      if (reset_low == 1) begin
        for (int t = write_done; t < write_posted; t++)
          write_resp[t % DEPTH] = RESP_ABORTED;
        for (int t = read_done; t < read_posted; t++)
          read_resp[t % DEPTH] = RESP_ABORTED;
        aw_sent = write_posted;
        w_sent = write_posted;
        write_done = write_posted;
        ar_sent = read_posted;
        read_done = read_posted;
      end
      aw_head = -1;
      w_head = -1;
      ar_head = -1;
      write_stall = 0;
      read_stall = 0;
      s_axi_awvalid <= 1'b0;
      s_axi_wvalid <= 1'b0;
      s_axi_arvalid <= 1'b0;
      s_axi_bready <= 1'b0;
      s_axi_rready <= 1'b0;

      // Check the slave outputs once the reset tree has acted
      if (active && reset_low > 4) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          fail($sformatf("AXI ready high during axi reset (aw %0d w %0d ar %0d)", s_axi_awready, s_axi_wready, s_axi_arready));
        if (s_axi_bvalid || s_axi_rvalid)
          fail($sformatf("AXI response valid during axi reset (b %0d r %0d)", s_axi_bvalid, s_axi_rvalid));
        if (irq)
          fail("irq high during axi reset");
      end
      bvalid_q = 1'b0;
      rvalid_q = 1'b0;
    end else begin
      reset_low = 0;
      reset_high = reset_high + 1;

      // The control unit is still in reset for two cycles after release
      if (active && reset_high <= 2) begin
        if (s_axi_awready || s_axi_wready || s_axi_arready)
          fail($sformatf("AXI ready high %0d cycles after axi reset release", reset_high));
      end

      if (active) begin
        // Held responses
        if (bvalid_q && !bready_q && reset_high > 1) begin
          if (!s_axi_bvalid)
            fail("BVALID withdrawn before BREADY");
          else if (s_axi_bresp != bresp_q)
            fail("BRESP changed while BVALID waited");
        end
        if (rvalid_q && !rready_q && reset_high > 1) begin
          if (!s_axi_rvalid)
            fail("RVALID withdrawn before RREADY");
          else if (s_axi_rresp != rresp_q || s_axi_rdata != rdata_q)
            fail("R channel changed while RVALID waited");
        end

        // Write response
        if (s_axi_bvalid && s_axi_bready) begin
          if (write_done >= aw_sent || write_done >= w_sent) begin
            responses_unexpected++;
            fail($sformatf("B response %s with no accepted write outstanding", resp_name({1'b0, s_axi_bresp})));
          end else begin
            write_resp[write_done % DEPTH] = {1'b0, s_axi_bresp};
            write_b_cycle[write_done % DEPTH] = axi_cycle;
            write_done = write_done + 1;
          end
        end

        // Read response
        if (s_axi_rvalid && s_axi_rready) begin
          if (read_done >= ar_sent) begin
            responses_unexpected++;
            fail($sformatf("R response %s data %h with no accepted read outstanding", resp_name({1'b0, s_axi_rresp}), s_axi_rdata));
          end else begin
            read_resp[read_done % DEPTH] = {1'b0, s_axi_rresp};
            read_data[read_done % DEPTH] = s_axi_rdata;
            read_r_cycle[read_done % DEPTH] = axi_cycle;
            read_done = read_done + 1;
          end
        end
      end

      // Request handshakes
      if (s_axi_awvalid && s_axi_awready) begin
        write_aw_cycle[aw_sent % DEPTH] = axi_cycle;
        aw_sent = aw_sent + 1;
      end
      if (s_axi_wvalid && s_axi_wready)
        w_sent = w_sent + 1;
      if (s_axi_arvalid && s_axi_arready) begin
        read_ar_cycle[ar_sent % DEPTH] = axi_cycle;
        ar_sent = ar_sent + 1;
      end

      // Address write channel
      if (aw_sent < write_posted) begin
        if (aw_head != aw_sent) begin
          aw_head = aw_sent;
          aw_wait = pick_delay();
        end
        if (aw_wait > 0) begin
          aw_wait = aw_wait - 1;
          s_axi_awvalid <= 1'b0;
        end else begin
          s_axi_awvalid <= 1'b1;
          s_axi_awaddr <= write_addr[aw_sent % DEPTH];
        end
      end else begin
        s_axi_awvalid <= 1'b0;
        s_axi_awaddr <= 16'(random32());
      end

      // Write data channel
      if (w_sent < write_posted) begin
        if (w_head != w_sent) begin
          w_head = w_sent;
          w_wait = pick_delay();
        end
        if (w_wait > 0) begin
          w_wait = w_wait - 1;
          s_axi_wvalid <= 1'b0;
        end else begin
          s_axi_wvalid <= 1'b1;
          s_axi_wdata <= write_data[w_sent % DEPTH];
          s_axi_wstrb <= write_strb[w_sent % DEPTH];
        end
      end else begin
        s_axi_wvalid <= 1'b0;
        s_axi_wdata <= random32();
        s_axi_wstrb <= 4'(random32());
      end

      // Address read channel
      if (ar_sent < read_posted) begin
        if (ar_head != ar_sent) begin
          ar_head = ar_sent;
          ar_wait = pick_delay();
        end
        if (ar_wait > 0) begin
          ar_wait = ar_wait - 1;
          s_axi_arvalid <= 1'b0;
        end else begin
          s_axi_arvalid <= 1'b1;
          s_axi_araddr <= read_addr[ar_sent % DEPTH];
        end
      end else begin
        s_axi_arvalid <= 1'b0;
        s_axi_araddr <= 16'(random32());
      end

      // Response ready
      if (active) begin
        s_axi_bready <= next_ready(bready_mode, s_axi_bvalid, s_axi_bready);
        s_axi_rready <= next_ready(rready_mode, s_axi_rvalid, s_axi_rready);
      end else begin
        s_axi_bready <= 1'b0;
        s_axi_rready <= 1'b0;
      end

      // Watch for a hang: the oldest request must make progress
      if (active && write_done < write_posted && write_done == write_done_q)
        write_stall = write_stall + 1;
      else
        write_stall = 0;
      if (active && read_done < read_posted && read_done == read_done_q)
        read_stall = read_stall + 1;
      else
        read_stall = 0;
      write_done_q = write_done;
      read_done_q = read_done;
      if (write_stall == TIMEOUT)
        fatal($sformatf("AXI write to %h not answered in %0d cycles (aw %0d w %0d done %0d posted %0d)",
                       write_addr[write_done % DEPTH], TIMEOUT, aw_sent, w_sent, write_done, write_posted));
      if (read_stall == TIMEOUT)
        fatal($sformatf("AXI read of %h not answered in %0d cycles", read_addr[read_done % DEPTH], TIMEOUT));

      bvalid_q = s_axi_bvalid;
      bready_q = s_axi_bready;
      bresp_q = s_axi_bresp;
      rvalid_q = s_axi_rvalid;
      rready_q = s_axi_rready;
      rresp_q = s_axi_rresp;
      rdata_q = s_axi_rdata;
    end
  end

  // Post requests without waiting
  function automatic int post_write(logic [15:0] addr, logic [31:0] data, logic [3:0] strb = 4'hF);
    int t;
    t = write_posted;
    write_addr[t % DEPTH] = addr;
    write_data[t % DEPTH] = data;
    write_strb[t % DEPTH] = strb;
    write_resp[t % DEPTH] = RESP_PENDING;
    write_posted = t + 1;
    return t;
  endfunction

  function automatic int post_read(logic [15:0] addr);
    int t;
    t = read_posted;
    read_addr[t % DEPTH] = addr;
    read_data[t % DEPTH] = 32'hDEAD_BEEF;
    read_resp[t % DEPTH] = RESP_PENDING;
    read_posted = t + 1;
    return t;
  endfunction

  // Wait for answers
  task automatic wait_write(input int t, output logic [2:0] resp);
    wait (write_done > t);
    resp = write_resp[t % DEPTH];
    @(negedge clk_core);
  endtask

  task automatic wait_read(input int t, output logic [2:0] resp, output logic [31:0] data);
    wait (read_done > t);
    resp = read_resp[t % DEPTH];
    data = read_data[t % DEPTH];
    @(negedge clk_core);
  endtask

  task automatic wait_idle();
    wait (write_done == write_posted && read_done == read_posted);
    @(negedge clk_core);
  endtask

  task automatic write(input logic [15:0] addr, input logic [31:0] data, input logic [3:0] strb, output logic [2:0] resp);
    int t;
    t = post_write(addr, data, strb);
    wait_write(t, resp);
  endtask

  task automatic read(input logic [15:0] addr, output logic [31:0] data, output logic [2:0] resp);
    int t;
    t = post_read(addr);
    wait_read(t, resp, data);
  endtask

  // Length of an answered transfer in clk_core cycles
  function automatic int write_latency(int t);
    return 2 * int'(write_b_cycle[t % DEPTH] - write_aw_cycle[t % DEPTH]);
  endfunction

  function automatic int read_latency(int t);
    return 2 * int'(read_r_cycle[t % DEPTH] - read_ar_cycle[t % DEPTH]);
  endfunction

endmodule
