// Reset distribution

module pnm_reset (
    input  logic clk_core,
    input  logic clk_axi,
    input  logic core_rst_n,
    input  logic axi_rst_n,
    output logic rst_input_n,
    output logic rst_hist_n,
    output logic rst_window_n,
    output logic rst_fft_n,
    output logic rst_mag_n,
    output logic rst_acc_n,
    output logic rst_bridge_n,
    output logic rst_core_to_ctrl_n,
    output logic rst_ctrl_n,
    output logic rst_axi_to_bridge_n
);

    // Every flop here carries keep, so that synthesis does not merge stages
    // or leaves that share a D input and each can be placed near its loads.

    logic core_pin_n;
    logic core_west_n;
    logic core_middle_n;
    logic core_east_n;
    logic axi_pin_n;

    // Register the core reset at its pin
    (* keep *)
    always_ff @(posedge clk_core) begin
        core_pin_n <= core_rst_n;
    end

    // Split the core reset by region
    (* keep *)
    always_ff @(posedge clk_core) begin
        core_west_n <= core_pin_n;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
        core_middle_n <= core_pin_n;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
        core_east_n <= core_pin_n;
    end

    // Drive the west core leaves
    (* keep *)
    always_ff @(posedge clk_core) begin
        rst_input_n <= core_west_n;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
        rst_hist_n <= core_west_n;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
        rst_window_n <= core_west_n;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
        rst_bridge_n <= core_west_n;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
        rst_core_to_ctrl_n <= core_west_n;
    end

    // Drive the FFT leaf
    (* keep *)
    always_ff @(posedge clk_core) begin
        rst_fft_n <= core_middle_n;
    end

    // Drive the east core leaves
    (* keep *)
    always_ff @(posedge clk_core) begin
        rst_mag_n <= core_east_n;
    end

    (* keep *)
    always_ff @(posedge clk_core) begin
        rst_acc_n <= core_east_n;
    end

    // Register the AXI reset at its pin
    (* keep *)
    always_ff @(posedge clk_axi) begin
        axi_pin_n <= axi_rst_n;
    end

    // Drive the AXI leaves
    (* keep *)
    always_ff @(posedge clk_axi) begin
        rst_ctrl_n <= axi_pin_n;
    end

    (* keep *)
    always_ff @(posedge clk_axi) begin
        rst_axi_to_bridge_n <= axi_pin_n;
    end

endmodule
