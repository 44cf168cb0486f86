// Control bridge, core side

module pnm_ctrl_bridge (
    input  logic        clk_core,
    input  logic        rst_bridge_n,
    input  logic        rst_axi_to_bridge_n,

    // Request from the control unit (clk_axi flops)
    input  logic        request_tag,
    input  logic [1:0]  request_target,
    input  logic        request_write,
    input  logic [10:0] request_address,
    input  logic [31:0] request_wdata,

    // Response to the control unit (read by clk_axi logic)
    output logic        response_tag,
    output logic [31:0] response_rdata,

    // Events and their counters
    input  logic        fft_overflow,
    input  logic        acc_drop,
    input  logic        acc_average_done,
    output logic [31:0] drop_count,
    output logic [31:0] average_count,
    output logic [31:0] overflow_count,

    // Histogram access port
    output logic        hist_cfg_req,
    output logic        hist_cfg_write,
    output logic [10:0] hist_cfg_addr,
    output logic [31:0] hist_cfg_wdata,
    input  logic        hist_cfg_ack,
    input  logic [31:0] hist_cfg_rdata,

    // Twiddle access port
    output logic        fft_cfg_req,
    output logic        fft_cfg_write,
    output logic [10:0] fft_cfg_addr,
    output logic [31:0] fft_cfg_wdata,
    input  logic        fft_cfg_ack,
    input  logic [31:0] fft_cfg_rdata,

    // Window coefficient access port
    output logic        window_cfg_req,
    output logic        window_cfg_write,
    output logic [10:0] window_cfg_addr,
    output logic [31:0] window_cfg_wdata,
    input  logic        window_cfg_ack,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [31:0] window_cfg_rdata
    /* verilator lint_on UNUSEDSIGNAL */
);

    localparam logic [1:0] TARGET_HIST = 2'd0;
    localparam logic [1:0] TARGET_FFT = 2'd1;
    localparam logic [1:0] TARGET_WINDOW = 2'd2;

    logic        axi_in_reset;
    logic        busy;
    logic        cancelled;
    logic [1:0]  active_target;
    logic        start;
    logic        ack;
    logic [31:0] ack_rdata;
    logic        publish;
    logic        drop_event;
    logic        average_event;
    logic        overflow_event;

    assign axi_in_reset = ~rst_axi_to_bridge_n;

    // Start a request whose tag differs from the last answered one
    assign start = ~busy & ~axi_in_reset & (request_tag != response_tag);

    // Select the acknowledge of the unit being accessed
    always_comb begin
        ack = 1'b0;
        ack_rdata = 32'd0;
        case (active_target)
            TARGET_HIST: begin
                ack = hist_cfg_ack;
                ack_rdata = hist_cfg_rdata;
            end
            TARGET_FFT: begin
                ack = fft_cfg_ack;
                ack_rdata = fft_cfg_rdata;
            end
            // Return zero in bits [31:16] of a coefficient whatever the unit drives
            TARGET_WINDOW: begin
                ack = window_cfg_ack;
                ack_rdata = {16'd0, window_cfg_rdata[15:0]};
            end
            default: begin
                ack = 1'b0;
                ack_rdata = 32'd0;
            end
        endcase
    end

    // Answer only an access that no AXI reset has met. The request tag is
    // still the accepted one here, because the control unit changes it only
    // after this answer or in a reset.
    assign publish = busy & ack & ~cancelled & ~axi_in_reset;

    // Track the access in flight
    always_ff @(posedge clk_core) begin
        if (!rst_bridge_n) begin
            busy <= 1'b0;
            cancelled <= 1'b0;
            active_target <= TARGET_HIST;
            response_tag <= 1'b0;
        end else begin
            if (start) begin
                busy <= 1'b1;
                active_target <= request_target;
            end else if (ack) begin
                busy <= 1'b0;
            end

            // Keep waiting for the unit after an AXI reset and drop its answer,
            // because every request gets exactly one acknowledge.
            if (busy && ack) begin
                cancelled <= 1'b0;
            end else if (busy && axi_in_reset) begin
                cancelled <= 1'b1;
            end

            if (axi_in_reset) begin
                response_tag <= 1'b0;
            end else if (publish) begin
                response_tag <= request_tag;
            end
        end
    end

    // Capture read data with the answer
    always_ff @(posedge clk_core) begin
        if (publish) begin
            response_rdata <= ack_rdata;
        end
    end

    // Pulse the request of the addressed unit
    always_ff @(posedge clk_core) begin
        if (!rst_bridge_n) begin
            hist_cfg_req <= 1'b0;
            fft_cfg_req <= 1'b0;
            window_cfg_req <= 1'b0;
        end else begin
            hist_cfg_req <= start & (request_target == TARGET_HIST);
            fft_cfg_req <= start & (request_target == TARGET_FFT);
            window_cfg_req <= start & (request_target == TARGET_WINDOW);
        end
    end

    // Load the request fields of the addressed unit
    always_ff @(posedge clk_core) begin
        if (start && request_target == TARGET_HIST) begin
            hist_cfg_write <= request_write;
            hist_cfg_addr <= request_address;
            hist_cfg_wdata <= request_wdata;
        end
    end

    always_ff @(posedge clk_core) begin
        if (start && request_target == TARGET_FFT) begin
            fft_cfg_write <= request_write;
            fft_cfg_addr <= request_address;
            fft_cfg_wdata <= request_wdata;
        end
    end

    always_ff @(posedge clk_core) begin
        if (start && request_target == TARGET_WINDOW) begin
            window_cfg_write <= request_write;
            window_cfg_addr <= request_address;
            window_cfg_wdata <= request_wdata;
        end
    end

    // Register the event pulses
    always_ff @(posedge clk_core) begin
        if (!rst_bridge_n) begin
            drop_event <= 1'b0;
            average_event <= 1'b0;
            overflow_event <= 1'b0;
        end else begin
            drop_event <= acc_drop;
            average_event <= acc_average_done;
            overflow_event <= fft_overflow;
        end
    end

    // Count events
    always_ff @(posedge clk_core) begin
        if (!rst_bridge_n) begin
            drop_count <= 32'd0;
            average_count <= 32'd0;
            overflow_count <= 32'd0;
        end else begin
            if (drop_event && drop_count != 32'hFFFF_FFFF) begin
                drop_count <= drop_count + 32'd1;
            end

            if (average_event) begin
                average_count <= average_count + 32'd1;
            end

            if (overflow_event && overflow_count != 32'hFFFF_FFFF) begin
                overflow_count <= overflow_count + 32'd1;
            end
        end
    end

endmodule
