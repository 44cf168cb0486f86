// Result output slice

module pnm_acc_output (
  input  logic          clk,
  input  logic          rst_n,

  input  logic          head_valid,
  input  logic [127:0]  head_data,
  input  logic          head_last,
  output logic          head_pop,

  output logic          result_valid,
  input  logic          result_ready,
  output logic [127:0]  result_data,
  output logic          result_last
);

  logic          spare_valid;
  logic [127:0]  spare_data;
  logic          spare_last;
  logic [127:0]  next_data;
  logic          next_last;
  logic          fill;
  logic          refill;
  logic          spare_fill;
  logic          result_load;
  logic          spare_load;

  // Fill from the FIFO on registered state only, so result_ready reaches nothing but the slice enables
  assign head_pop = head_valid && !(result_valid && spare_valid);

  // Prepare the next beat ahead of the handshake
  // The spare is never full while the slice is empty, so the next beat is the
  // spare or else the head whether result_ready is high or not. Only the final
  // choice of each enable waits for result_ready.
  assign next_data = spare_valid ? spare_data : head_data;
  assign next_last = spare_valid ? spare_last : head_last;
  assign fill = !result_valid && head_pop;
  assign refill = spare_valid || head_pop;
  assign spare_fill = result_valid && head_pop;

  assign result_load = result_ready ? refill : fill;
  assign spare_load = !result_ready && spare_fill;

  // Load the slice
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (result_ready) begin
      result_valid <= refill;
      spare_valid <= 1'b0;
    end else begin
      result_valid <= result_valid || head_pop;
      spare_valid <= spare_valid || spare_fill;
    end
  end

  always_ff @(posedge clk) begin
    if (result_load) begin
      result_data <= next_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_last <= 1'b0;
    end else if (result_load) begin
      result_last <= next_last;
    end
  end

  always_ff @(posedge clk) begin
    if (spare_load) begin
      spare_data <= head_data;
      spare_last <= head_last;
    end
  end

  a_spare_behind: assert property (@(posedge clk) disable iff (!rst_n)
    !spare_valid || result_valid);

  a_held_until_taken: assert property (@(posedge clk) disable iff (!rst_n)
    !$past(rst_n && result_valid && !result_ready) || (result_valid && result_data == $past(result_data) && result_last == $past(result_last)));

endmodule
