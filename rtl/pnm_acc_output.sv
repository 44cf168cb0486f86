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
  logic          take;

  // Fill from the FIFO on registered state only, so result_ready reaches nothing but the slice enables
  assign head_pop = head_valid && !(result_valid && spare_valid);
  assign take = result_valid && result_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (take) begin
      result_valid <= spare_valid || head_pop;
      spare_valid <= 1'b0;
    end else if (result_valid) begin
      spare_valid <= spare_valid || head_pop;
    end else begin
      result_valid <= head_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (take && spare_valid) begin
      result_data <= spare_data;
    end else if (head_pop && (take || !result_valid)) begin
      result_data <= head_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      result_last <= 1'b0;
    end else if (take && spare_valid) begin
      result_last <= spare_last;
    end else if (head_pop && (take || !result_valid)) begin
      result_last <= head_last;
    end
  end

  always_ff @(posedge clk) begin
    if (head_pop && result_valid && !take) begin
      spare_data <= head_data;
      spare_last <= head_last;
    end
  end

endmodule
