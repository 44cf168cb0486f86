// Control unit

module pnm_ctrl (
    input  logic        clk_axi,
    input  logic        clk_core,
    input  logic        rst_ctrl_n,
    input  logic        rst_core_to_ctrl_n,
    input  logic        rst_bridge_n,
    input  logic        rst_axi_to_bridge_n,

    // AXI4-Lite slave
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] s_axi_awaddr,
    /* verilator lint_on UNUSEDSIGNAL */
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    output logic [1:0]  s_axi_bresp,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [15:0] s_axi_araddr,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        irq,

    // Configuration of the core
    output logic        cfg_run,
    output logic        cfg_mode,
    output logic        cfg_pass,
    output logic [7:0]  cfg_average,
    output logic [11:0] cfg_fft_shift,
    output logic [3:0]  cfg_mag_shift,
    output logic        cfg_hist_enable,
    output logic        cfg_hist_clear,

    // Status and events of the core
    input  logic        engine_busy,
    input  logic        engine_sweep,
    input  logic        engine_mode,
    input  logic        hist_busy,
    input  logic        fft_overflow,
    input  logic        acc_drop,
    input  logic        acc_average_done,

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
    input  logic [31:0] window_cfg_rdata
);

    localparam logic [1:0] RESP_OKAY = 2'b00;
    localparam logic [1:0] RESP_SLVERR = 2'b10;
    localparam logic [1:0] RESP_DECERR = 2'b11;

    localparam logic [31:0] ID_VALUE = 32'h504E_4D01;

    localparam logic [3:0] REG_ID = 4'd0;
    localparam logic [3:0] REG_CTRL = 4'd1;
    localparam logic [3:0] REG_AVERAGE = 4'd2;
    localparam logic [3:0] REG_SCALE = 4'd3;
    localparam logic [3:0] REG_STATUS = 4'd4;
    localparam logic [3:0] REG_IRQ_STATUS = 4'd5;
    localparam logic [3:0] REG_IRQ_ENABLE = 4'd6;
    localparam logic [3:0] REG_DROP_COUNT = 4'd7;
    localparam logic [3:0] REG_AVERAGE_COUNT = 4'd8;
    localparam logic [3:0] REG_OVERFLOW_COUNT = 4'd9;

    localparam logic [1:0] TARGET_HIST = 2'd0;
    localparam logic [1:0] TARGET_FFT = 2'd1;
    localparam logic [1:0] TARGET_WINDOW = 2'd2;

    localparam int IRQ_AVERAGE_DONE = 0;
    localparam int IRQ_DROP = 1;
    localparam int IRQ_OVERFLOW = 2;
    localparam int IRQ_STOPPED = 3;

    // AXI cycles for which the engine's busy flag is not trusted after
    // cfg_run changes, well beyond the 32 core cycles a start may take.
    localparam logic [4:0] SETTLE_CYCLES = 5'd31;

    // AXI cycles for which the histogram may still own its RAM after it is
    // disabled or asked to clear (16 core cycles are allowed).
    localparam logic [3:0] HIST_GUARD_CYCLES = 4'd15;

    localparam logic [1:0] STATE_IDLE = 2'd0;
    localparam logic [1:0] STATE_EXECUTE = 2'd1;
    localparam logic [1:0] STATE_RAM_WAIT = 2'd2;

    logic        core_in_reset;
    logic        engine_busy_seen;
    logic        engine_sweep_seen;
    logic        engine_mode_seen;
    logic        hist_busy_seen;

    logic        aw_pin_valid;
    logic [15:2] aw_pin_addr;
    logic        aw_pin_ready;
    logic        aw_arrive;
    logic        aw_pop;
    logic [1:0]  aw_count;
    logic [1:0]  aw_count_next;
    logic [15:2] aw_head;
    logic [15:2] aw_tail;

    logic        w_pin_valid;
    logic [35:0] w_pin_data;
    logic        w_pin_ready;
    logic        w_arrive;
    logic        w_pop;
    logic [1:0]  w_count;
    logic [1:0]  w_count_next;
    logic [35:0] w_head;
    logic [35:0] w_tail;

    logic        ar_pin_valid;
    logic [15:2] ar_pin_addr;
    logic        ar_pin_ready;
    logic        ar_arrive;
    logic        ar_pop;
    logic [1:0]  ar_count;
    logic [1:0]  ar_count_next;
    logic [15:2] ar_head;
    logic [15:2] ar_tail;

    logic        b_push;
    logic [1:0]  b_push_resp;
    logic        b_spare_valid;
    logic [1:0]  b_spare_resp;

    logic        r_push;
    logic [1:0]  r_push_resp;
    logic [31:0] r_push_data;
    logic        r_spare_valid;
    logic [1:0]  r_spare_resp;
    logic [31:0] r_spare_data;

    logic [1:0]  state;
    logic        write_buffered;
    logic        write_go;
    logic        read_go;
    logic        access_write;
    logic [15:2] access_address;
    logic [31:0] access_wdata;
    logic [3:0]  access_strobe;

    logic        is_register;
    logic        is_hist;
    logic        is_twiddle;
    logic        is_window;
    logic        is_ram;
    logic        is_counter;
    logic [3:0]  register_index;
    logic        decode_error;
    logic        strobe_error;
    logic        core_refused;
    logic        hist_wait;
    logic        ram_refused;
    logic        execute_done;
    logic [1:0]  execute_resp;
    logic        register_write;
    logic        ram_issue;
    logic        ram_done;
    logic        ram_abort;
    logic [31:0] register_rdata;

    logic        request_tag;
    logic [1:0]  request_target;
    logic        request_write;
    logic [10:0] request_address;
    logic [31:0] request_wdata;
    logic        response_tag;
    logic [31:0] response_rdata;
    logic [31:0] drop_count;
    logic [31:0] average_count;
    logic [31:0] overflow_count;

    logic        run;
    logic        mode;
    logic        pass;
    logic [7:0]  average;
    logic [3:0]  irq_status;
    logic [3:0]  irq_enable;
    logic        stopping;
    logic [4:0]  settle;
    logic [3:0]  hist_guard;
    logic        status_busy;
    logic [31:0] status_value;

    logic        run_next;
    logic        mode_next;
    logic        pass_next;
    logic        hist_enable_next;
    logic        stop_request;
    logic        stop_done;
    logic        stopping_next;
    logic        cfg_run_next;
    logic        hist_clear_request;
    logic        hist_disable;
    logic [3:0]  irq_set;
    logic [3:0]  irq_clear;

    logic [1:0]  drop_seen;
    logic [1:0]  average_seen;
    logic [1:0]  overflow_seen;

    // The core reset comes from a clk_core leaf on a timed path. It is seen
    // no later than any counter or bridge flop that it clears.
    assign core_in_reset = ~rst_core_to_ctrl_n;

    // Register the status levels, which come from far along the block. The
    // settle and guard times cover the one AXI cycle that this adds.
    always_ff @(posedge clk_axi) begin
        engine_busy_seen <= engine_busy;
        engine_sweep_seen <= engine_sweep;
        engine_mode_seen <= engine_mode;
        hist_busy_seen <= hist_busy;
    end

    // Register the AXI inputs at their pins. Address bits [1:0] are not
    // used, because every access is a whole word.
    always_ff @(posedge clk_axi) begin
        aw_pin_valid <= s_axi_awvalid;
        aw_pin_addr <= s_axi_awaddr[15:2];
        w_pin_valid <= s_axi_wvalid;
        w_pin_data <= {s_axi_wstrb, s_axi_wdata};
        ar_pin_valid <= s_axi_arvalid;
        ar_pin_addr <= s_axi_araddr[15:2];
    end

    // A beat in the pin register counts only if ready was high with it
    assign aw_arrive = aw_pin_valid & aw_pin_ready;
    assign w_arrive = w_pin_valid & w_pin_ready;
    assign ar_arrive = ar_pin_valid & ar_pin_ready;

    assign aw_count_next = aw_count + {1'b0, aw_arrive} - {1'b0, aw_pop};
    assign w_count_next = w_count + {1'b0, w_arrive} - {1'b0, w_pop};
    assign ar_count_next = ar_count + {1'b0, ar_arrive} - {1'b0, ar_pop};

    // Offer ready only into an empty buffer. With one more beat possibly in
    // the pin register, two entries are then always enough.
    always_ff @(posedge clk_axi) begin
        if (!rst_ctrl_n) begin
            aw_pin_ready <= 1'b0;
            w_pin_ready <= 1'b0;
            ar_pin_ready <= 1'b0;
            aw_count <= 2'd0;
            w_count <= 2'd0;
            ar_count <= 2'd0;
            s_axi_awready <= 1'b0;
            s_axi_wready <= 1'b0;
            s_axi_arready <= 1'b0;
        end else begin
            aw_pin_ready <= s_axi_awready;
            w_pin_ready <= s_axi_wready;
            ar_pin_ready <= s_axi_arready;
            aw_count <= aw_count_next;
            w_count <= w_count_next;
            ar_count <= ar_count_next;
            s_axi_awready <= (aw_count_next == 2'd0);
            s_axi_wready <= (w_count_next == 2'd0);
            s_axi_arready <= (ar_count_next == 2'd0);
        end
    end

    // Buffer write addresses
    always_ff @(posedge clk_axi) begin
        if (aw_pop && aw_count == 2'd2) begin
            aw_head <= aw_tail;
        end else if (aw_arrive && (aw_count == 2'd0 || aw_pop)) begin
            aw_head <= aw_pin_addr;
        end

        if (aw_arrive && aw_count_next == 2'd2) begin
            aw_tail <= aw_pin_addr;
        end
    end

    // Buffer write data
    always_ff @(posedge clk_axi) begin
        if (w_pop && w_count == 2'd2) begin
            w_head <= w_tail;
        end else if (w_arrive && (w_count == 2'd0 || w_pop)) begin
            w_head <= w_pin_data;
        end

        if (w_arrive && w_count_next == 2'd2) begin
            w_tail <= w_pin_data;
        end
    end

    // Buffer read addresses
    always_ff @(posedge clk_axi) begin
        if (ar_pop && ar_count == 2'd2) begin
            ar_head <= ar_tail;
        end else if (ar_arrive && (ar_count == 2'd0 || ar_pop)) begin
            ar_head <= ar_pin_addr;
        end

        if (ar_arrive && ar_count_next == 2'd2) begin
            ar_tail <= ar_pin_addr;
        end
    end

    // Hold write responses until taken
    always_ff @(posedge clk_axi) begin
        if (!rst_ctrl_n) begin
            s_axi_bvalid <= 1'b0;
            s_axi_bresp <= RESP_OKAY;
            b_spare_valid <= 1'b0;
            b_spare_resp <= RESP_OKAY;
        end else if (s_axi_bready || !s_axi_bvalid) begin
            if (b_spare_valid) begin
                s_axi_bresp <= b_spare_resp;
                b_spare_valid <= b_push;
                b_spare_resp <= b_push_resp;
            end else begin
                s_axi_bvalid <= b_push;
                if (b_push) begin
                    s_axi_bresp <= b_push_resp;
                end
            end
        end else if (b_push) begin
            b_spare_valid <= 1'b1;
            b_spare_resp <= b_push_resp;
        end
    end

    // Hold read responses until taken
    always_ff @(posedge clk_axi) begin
        if (!rst_ctrl_n) begin
            s_axi_rvalid <= 1'b0;
            s_axi_rresp <= RESP_OKAY;
            s_axi_rdata <= 32'd0;
            r_spare_valid <= 1'b0;
            r_spare_resp <= RESP_OKAY;
            r_spare_data <= 32'd0;
        end else if (s_axi_rready || !s_axi_rvalid) begin
            if (r_spare_valid) begin
                s_axi_rresp <= r_spare_resp;
                s_axi_rdata <= r_spare_data;
                r_spare_valid <= r_push;
                r_spare_resp <= r_push_resp;
                r_spare_data <= r_push_data;
            end else begin
                s_axi_rvalid <= r_push;
                if (r_push) begin
                    s_axi_rresp <= r_push_resp;
                    s_axi_rdata <= r_push_data;
                end
            end
        end else if (r_push) begin
            r_spare_valid <= 1'b1;
            r_spare_resp <= r_push_resp;
            r_spare_data <= r_push_data;
        end
    end

    // Pick the next access, writes first. An access starts only with room
    // for its response, so that it never waits at the end.
    assign write_buffered = (aw_count != 2'd0) & (w_count != 2'd0);
    assign write_go = (state == STATE_IDLE) & write_buffered & ~b_spare_valid;

    // Hold a read behind a complete write that waits for response room.
    // Otherwise the read would pass the write and return the old value.
    assign read_go = (state == STATE_IDLE) & ~write_buffered & (ar_count != 2'd0) & ~r_spare_valid;
    assign aw_pop = write_go;
    assign w_pop = write_go;
    assign ar_pop = read_go;

    always_ff @(posedge clk_axi) begin
        if (write_go) begin
            access_write <= 1'b1;
            access_address <= aw_head;
            access_wdata <= w_head[31:0];
            access_strobe <= w_head[35:32];
        end else if (read_go) begin
            access_write <= 1'b0;
            access_address <= ar_head;
        end
    end

    // Decode the address
    assign is_register = (access_address[15:12] == 4'h0) & (access_address[11:2] <= 10'd9);
    assign is_hist = (access_address[15:10] == 6'b0001_00);
    assign is_twiddle = (access_address[15:11] == 5'b0010_0);
    assign is_window = (access_address[15:13] == 3'b010);
    assign is_ram = is_hist | is_twiddle | is_window;
    assign register_index = access_address[5:2];
    assign is_counter = is_register & (register_index >= REG_DROP_COUNT);

    // Check the access against the state of the core
    assign decode_error = ~is_register & ~is_ram;
    assign strobe_error = access_write & (access_strobe != 4'hF);
    assign core_refused = core_in_reset & (is_counter | is_ram);
    assign hist_wait = is_hist & (hist_guard != 4'd0);
    assign ram_refused = (is_hist & (cfg_hist_enable | hist_busy_seen)) | (is_twiddle & status_busy);

    // Finish the access in EXECUTE unless it goes to a RAM window
    always_comb begin
        execute_done = 1'b0;
        execute_resp = RESP_OKAY;
        register_write = 1'b0;
        ram_issue = 1'b0;
        if (state == STATE_EXECUTE) begin
            if (decode_error) begin
                execute_done = 1'b1;
                execute_resp = RESP_DECERR;
            end else if (strobe_error || core_refused) begin
                execute_done = 1'b1;
                execute_resp = RESP_SLVERR;
            end else if (is_register) begin
                execute_done = 1'b1;
                register_write = access_write;
            end else if (hist_wait) begin
                execute_done = 1'b0;
            end else if (ram_refused) begin
                execute_done = 1'b1;
                execute_resp = RESP_SLVERR;
            end else begin
                ram_issue = 1'b1;
            end
        end
    end

    // Finish a RAM access on its answer, or with SLVERR in a core reset.
    // The reset check comes first, because the bridge's tag returns to zero
    // in that reset and may then match a request that was never answered.
    assign ram_done = (state == STATE_RAM_WAIT) & ~core_in_reset & (response_tag == request_tag);
    assign ram_abort = (state == STATE_RAM_WAIT) & core_in_reset;

    // Select register read data
    always_comb begin
        case (register_index)
            REG_ID: register_rdata = ID_VALUE;
            REG_CTRL: register_rdata = {28'd0, cfg_hist_enable, pass, mode, run};
            REG_AVERAGE: register_rdata = {24'd0, average};
            REG_SCALE: register_rdata = {12'd0, cfg_mag_shift, 4'd0, cfg_fft_shift};
            REG_STATUS: register_rdata = status_value;
            REG_IRQ_STATUS: register_rdata = {28'd0, irq_status};
            REG_IRQ_ENABLE: register_rdata = {28'd0, irq_enable};
            REG_DROP_COUNT: register_rdata = drop_count;
            REG_AVERAGE_COUNT: register_rdata = average_count;
            REG_OVERFLOW_COUNT: register_rdata = overflow_count;
            default: register_rdata = 32'd0;
        endcase
    end

    // Push the response
    always_comb begin
        b_push = 1'b0;
        b_push_resp = RESP_OKAY;
        r_push = 1'b0;
        r_push_resp = RESP_OKAY;
        r_push_data = 32'd0;
        if (execute_done) begin
            b_push = access_write;
            b_push_resp = execute_resp;
            r_push = ~access_write;
            r_push_resp = execute_resp;
            if (execute_resp == RESP_OKAY) begin
                r_push_data = register_rdata;
            end
        end else if (ram_done || ram_abort) begin
            b_push = access_write;
            b_push_resp = ram_done ? RESP_OKAY : RESP_SLVERR;
            r_push = ~access_write;
            r_push_resp = ram_done ? RESP_OKAY : RESP_SLVERR;
            if (ram_done) begin
                r_push_data = response_rdata;
            end
        end
    end

    // Step the access sequence
    always_ff @(posedge clk_axi) begin
        if (!rst_ctrl_n) begin
            state <= STATE_IDLE;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (write_go || read_go) begin
                        state <= STATE_EXECUTE;
                    end
                end
                STATE_EXECUTE: begin
                    if (execute_done) begin
                        state <= STATE_IDLE;
                    end else if (ram_issue) begin
                        state <= STATE_RAM_WAIT;
                    end
                end
                STATE_RAM_WAIT: begin
                    if (ram_done || ram_abort) begin
                        state <= STATE_IDLE;
                    end
                end
                default: begin
                    state <= STATE_IDLE;
                end
            endcase
        end
    end

    // Toggle the tag for each RAM request. Either reset clears it here and
    // in the bridge, so that both sides start from the same value.
    always_ff @(posedge clk_axi) begin
        if (!rst_ctrl_n || core_in_reset) begin
            request_tag <= 1'b0;
        end else if (ram_issue) begin
            request_tag <= ~request_tag;
        end
    end

    // Give each unit the word index inside its own window
    always_ff @(posedge clk_axi) begin
        if (ram_issue) begin
            request_write <= access_write;
            request_wdata <= access_wdata;
            if (is_hist) begin
                request_target <= TARGET_HIST;
                request_address <= {3'd0, access_address[9:2]};
            end else if (is_twiddle) begin
                request_target <= TARGET_FFT;
                request_address <= {2'd0, access_address[10:2]};
            end else begin
                request_target <= TARGET_WINDOW;
                request_address <= access_address[12:2];
            end
        end
    end

    // Compute the register values after this cycle's write
    always_comb begin
        run_next = run;
        mode_next = mode;
        pass_next = pass;
        hist_enable_next = cfg_hist_enable;
        if (register_write && register_index == REG_CTRL) begin
            run_next = access_wdata[0];
            mode_next = access_wdata[1];
            pass_next = access_wdata[2];
            hist_enable_next = access_wdata[3];
        end
        if (core_in_reset) begin
            run_next = 1'b0;
            hist_enable_next = 1'b0;
        end
    end

    // Stop a running capture when RUN falls or MODE or PASS changes. The
    // stop ends once the engine is idle, and RUN set then restarts it.
    assign stop_request = cfg_run & (~run_next | (mode_next != cfg_mode) | (pass_next != cfg_pass));
    assign stop_done = stopping & (settle == 5'd0) & ~engine_busy_seen & ~core_in_reset;
    assign stopping_next = ~core_in_reset & (stop_request | (stopping & ~stop_done));
    assign cfg_run_next = run_next & ~stopping_next;

    assign status_busy = engine_busy_seen | cfg_run | stopping;

    assign status_value = {27'd0,
                           engine_mode_seen & ~core_in_reset,
                           core_in_reset,
                           (hist_busy_seen | (hist_guard != 4'd0)) & ~core_in_reset,
                           engine_sweep_seen & ~core_in_reset,
                           status_busy & ~core_in_reset};

    assign hist_clear_request = rst_ctrl_n & ~core_in_reset & register_write & (register_index == REG_CTRL) & access_wdata[4] & ~access_wdata[3] & ~cfg_hist_enable;
    assign hist_disable = cfg_hist_enable & ~hist_enable_next & ~core_in_reset;

    // Detect counter changes on their two low bits, which always change
    // between samples because a counter steps at most twice per AXI cycle.
    always_ff @(posedge clk_axi) begin
        drop_seen <= drop_count[1:0];
        average_seen <= average_count[1:0];
        overflow_seen <= overflow_count[1:0];
    end

    always_comb begin
        irq_set = 4'd0;
        irq_set[IRQ_AVERAGE_DONE] = ~core_in_reset & (average_count[1:0] != average_seen);
        irq_set[IRQ_DROP] = ~core_in_reset & (drop_count[1:0] != drop_seen);
        irq_set[IRQ_OVERFLOW] = ~core_in_reset & (overflow_count[1:0] != overflow_seen);
        irq_set[IRQ_STOPPED] = stop_done;
        irq_clear = 4'd0;
        if (register_write && register_index == REG_IRQ_STATUS) begin
            irq_clear = access_wdata[3:0];
        end
    end

    // Update the registers
    always_ff @(posedge clk_axi) begin
        if (!rst_ctrl_n) begin
            run <= 1'b0;
            mode <= 1'b0;
            pass <= 1'b0;
            cfg_hist_enable <= 1'b0;
            average <= 8'd0;
            cfg_fft_shift <= 12'hFFF;
            cfg_mag_shift <= 4'd7;
            irq_enable <= 4'd0;
            irq_status <= 4'd0;
            irq <= 1'b0;
            cfg_run <= 1'b0;
            cfg_mode <= 1'b0;
            cfg_pass <= 1'b0;
            cfg_average <= 8'd0;
            stopping <= 1'b0;
            settle <= 5'd0;
            hist_guard <= 4'd0;
        end else begin
            run <= run_next;
            mode <= mode_next;
            pass <= pass_next;
            cfg_hist_enable <= hist_enable_next;

            if (register_write && register_index == REG_AVERAGE) begin
                average <= access_wdata[7:0];
            end

            if (register_write && register_index == REG_SCALE) begin
                cfg_fft_shift <= access_wdata[11:0];
                cfg_mag_shift <= access_wdata[19:16];
            end

            if (register_write && register_index == REG_IRQ_ENABLE) begin
                irq_enable <= access_wdata[3:0];
            end

            // Let a new event win over its clear in the same cycle
            irq_status <= (irq_status & ~irq_clear) | irq_set;
            irq <= |(irq_status & irq_enable);

            // Latch the capture settings at each start
            cfg_run <= cfg_run_next;
            if (cfg_run_next && !cfg_run) begin
                cfg_mode <= mode_next;
                cfg_pass <= pass_next;
                cfg_average <= (register_write && register_index == REG_AVERAGE) ? access_wdata[7:0] : average;
            end

            stopping <= stopping_next;
            if (core_in_reset) begin
                settle <= 5'd0;
            end else if (cfg_run_next != cfg_run) begin
                settle <= SETTLE_CYCLES;
            end else if (settle != 5'd0) begin
                settle <= settle - 5'd1;
            end

            if (core_in_reset) begin
                hist_guard <= 4'd0;
            end else if (hist_disable || hist_clear_request) begin
                hist_guard <= HIST_GUARD_CYCLES;
            end else if (hist_guard != 4'd0) begin
                hist_guard <= hist_guard - 4'd1;
            end
        end
    end

    // Toggle the clear request. Only the core reset clears it, together with
    // the histogram's own copy, so that an AXI reset never looks like a clear.
    always_ff @(posedge clk_axi) begin
        if (core_in_reset) begin
            cfg_hist_clear <= 1'b0;
        end else if (hist_clear_request) begin
            cfg_hist_clear <= ~cfg_hist_clear;
        end
    end

    // Bridge to the core units
    pnm_ctrl_bridge u_bridge (
        .clk_core            (clk_core),
        .rst_bridge_n        (rst_bridge_n),
        .rst_axi_to_bridge_n (rst_axi_to_bridge_n),
        .request_tag         (request_tag),
        .request_target      (request_target),
        .request_write       (request_write),
        .request_address     (request_address),
        .request_wdata       (request_wdata),
        .response_tag        (response_tag),
        .response_rdata      (response_rdata),
        .fft_overflow        (fft_overflow),
        .acc_drop            (acc_drop),
        .acc_average_done    (acc_average_done),
        .drop_count          (drop_count),
        .average_count       (average_count),
        .overflow_count      (overflow_count),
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

endmodule
