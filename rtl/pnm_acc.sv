// Bin accumulator

module pnm_acc (
  input  logic          clk,
  input  logic          rst_n,

  // configuration levels
  input  logic          cfg_run,
  input  logic          cfg_mode,
  input  logic          cfg_pass,
  input  logic [7:0]    cfg_average,

  // magnitude stream
  input  logic          mag_valid,
  input  logic [23:0]   mag_power,
  input  logic          mag_first,
  input  logic          mag_last,

  // window and FFT sequencing
  output logic          seq_start,
  output logic          seq_accept,
  output logic          seq_flush,
  input  logic          win_frame_done,
  output logic          fft_start,

  // demodulator
  input  logic          rxmer_valid,
  output logic          rxmer_ready,
  input  logic [12:0]   rxmer_index,
  input  logic [23:0]   rxmer_power,
  input  logic          rxmer_last,

  // capture DMA
  output logic          result_valid,
  input  logic          result_ready,
  output logic [127:0]  result_data,
  output logic          result_last,

  // status
  output logic          engine_busy,
  output logic          engine_sweep,
  output logic          engine_mode,
  output logic          acc_drop,
  output logic          acc_average_done
);

  // control
  logic          spectrum_capture;
  logic          spectrum_start;
  logic          unsent_clear;
  logic          pending_zero;
  logic          unsent;
  logic          rxmer_capture;
  logic          rxmer_hold;
  logic          rxmer_resume;
  logic          rxmer_refuse;
  logic          rxmer_average_end;
  logic          rxmer_skid_end;
  logic          rxmer_empty;
  logic          rxmer_idle;
  logic          sweep_start;
  logic          sweep_emit;
  logic          sweep_done;
  logic          active_pass;
  logic [7:0]    active_average;

  // requests of the spectrum engine
  logic          spectrum_read;
  logic [1:0]    spectrum_read_bank;
  logic [7:0]    spectrum_read_row;
  logic          spectrum_write;
  logic [1:0]    spectrum_write_bank;
  logic [7:0]    spectrum_write_row;
  logic [3:0]    spectrum_lane_set;
  logic [23:0]   spectrum_lane_value;
  logic          spectrum_lane_clear;
  logic          spectrum_sum_load;
  logic [4:0]    spectrum_sum_select_next;
  logic          spectrum_beat_load;
  logic [3:0]    spectrum_beat_select;
  logic          spectrum_beat_last;

  // requests of the RxMER engine
  logic          rxmer_read;
  logic [1:0]    rxmer_read_bank;
  logic [7:0]    rxmer_read_row;
  logic          rxmer_write;
  logic [1:0]    rxmer_write_bank;
  logic [7:0]    rxmer_write_row;
  logic [3:0]    rxmer_lane_set;
  logic [23:0]   rxmer_lane_value;
  logic          rxmer_lane_clear;
  logic          rxmer_sum_load;
  logic [4:0]    rxmer_sum_select_next;

  // requests of the sweep
  logic          sweep_read;
  logic [1:0]    sweep_read_bank;
  logic [7:0]    sweep_read_row;
  logic          sweep_write;
  logic [1:0]    sweep_write_bank;
  logic [7:0]    sweep_write_row;
  logic          sweep_sum_clear;
  logic          sweep_beat_load;
  logic [3:0]    sweep_beat_select;
  logic          sweep_beat_last;

  // merged requests
  logic          read_request;
  logic [1:0]    read_bank;
  logic [7:0]    read_row;
  logic          write_request;
  logic [1:0]    write_bank;
  logic [7:0]    write_row;
  logic [3:0]    lane_set;
  logic [23:0]   lane_value;
  logic          lane_clear;
  logic          sum_load;
  logic [4:0]    sum_select_next;
  logic          beat_load;
  logic [3:0]    beat_select;
  logic          beat_last_in;

  // banks
  logic [3:0]          bank_enable;
  logic [3:0]          bank_write;
  logic [3:0][7:0]     bank_address;
  logic [127:0]        bank_write_data;
  logic [3:0][127:0]   bank_read_data;

  // beats and result FIFO
  logic          beat_valid;
  logic [127:0]  beat_data;
  logic          beat_last;
  logic          beat_droppable;
  logic          head_valid;
  logic [127:0]  head_data;
  logic          head_last;
  logic          head_pop;
  logic [3:0]    fifo_count;
  logic          marker_owed;

  pnm_acc_control u_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_run           (cfg_run),
    .cfg_mode          (cfg_mode),
    .cfg_pass          (cfg_pass),
    .cfg_average       (cfg_average),
    .seq_start         (seq_start),
    .seq_accept        (seq_accept),
    .seq_flush         (seq_flush),
    .fft_start         (fft_start),
    .spectrum_capture  (spectrum_capture),
    .spectrum_start    (spectrum_start),
    .unsent_clear      (unsent_clear),
    .pending_zero      (pending_zero),
    .unsent            (unsent),
    .rxmer_capture     (rxmer_capture),
    .rxmer_hold        (rxmer_hold),
    .rxmer_resume      (rxmer_resume),
    .rxmer_refuse      (rxmer_refuse),
    .rxmer_average_end (rxmer_average_end),
    .rxmer_skid_end    (rxmer_skid_end),
    .rxmer_empty       (rxmer_empty),
    .rxmer_idle        (rxmer_idle),
    .sweep_start       (sweep_start),
    .sweep_emit        (sweep_emit),
    .sweep_done        (sweep_done),
    .active_pass       (active_pass),
    .active_average    (active_average),
    .engine_busy       (engine_busy),
    .engine_sweep      (engine_sweep),
    .engine_mode       (engine_mode)
  );

  pnm_acc_spectrum u_spectrum (
    .clk             (clk),
    .rst_n           (rst_n),
    .capture         (spectrum_capture),
    .start           (spectrum_start),
    .average_last    (active_average),
    .unsent_clear    (unsent_clear),
    .pending_zero    (pending_zero),
    .unsent          (unsent),
    .mag_valid       (mag_valid),
    .mag_power       (mag_power),
    .mag_first       (mag_first),
    .mag_last        (mag_last),
    .win_frame_done  (win_frame_done),
    .read_request    (spectrum_read),
    .read_bank       (spectrum_read_bank),
    .read_row        (spectrum_read_row),
    .write_request   (spectrum_write),
    .write_bank      (spectrum_write_bank),
    .write_row       (spectrum_write_row),
    .lane_set        (spectrum_lane_set),
    .lane_value      (spectrum_lane_value),
    .lane_clear      (spectrum_lane_clear),
    .sum_load        (spectrum_sum_load),
    .sum_select_next (spectrum_sum_select_next),
    .beat_load       (spectrum_beat_load),
    .beat_select     (spectrum_beat_select),
    .beat_last       (spectrum_beat_last)
  );

  pnm_acc_rxmer u_rxmer (
    .clk             (clk),
    .rst_n           (rst_n),
    .rxmer_valid     (rxmer_valid),
    .rxmer_ready     (rxmer_ready),
    .rxmer_index     (rxmer_index),
    .rxmer_power     (rxmer_power),
    .rxmer_last      (rxmer_last),
    .capture         (rxmer_capture),
    .hold            (rxmer_hold),
    .resume          (rxmer_resume),
    .refuse          (rxmer_refuse),
    .pass            (active_pass),
    .average_last    (active_average),
    .average_end     (rxmer_average_end),
    .skid_end        (rxmer_skid_end),
    .empty           (rxmer_empty),
    .idle            (rxmer_idle),
    .read_request    (rxmer_read),
    .read_bank       (rxmer_read_bank),
    .read_row        (rxmer_read_row),
    .write_request   (rxmer_write),
    .write_bank      (rxmer_write_bank),
    .write_row       (rxmer_write_row),
    .lane_set        (rxmer_lane_set),
    .lane_value      (rxmer_lane_value),
    .lane_clear      (rxmer_lane_clear),
    .sum_load        (rxmer_sum_load),
    .sum_select_next (rxmer_sum_select_next)
  );

  pnm_acc_sweep u_sweep (
    .clk           (clk),
    .rst_n         (rst_n),
    .start         (sweep_start),
    .emit          (sweep_emit),
    .done          (sweep_done),
    .fifo_count    (fifo_count),
    .marker_owed   (marker_owed),
    .read_request  (sweep_read),
    .read_bank     (sweep_read_bank),
    .read_row      (sweep_read_row),
    .write_request (sweep_write),
    .write_bank    (sweep_write_bank),
    .write_row     (sweep_write_row),
    .sum_clear     (sweep_sum_clear),
    .beat_load     (sweep_beat_load),
    .beat_select   (sweep_beat_select),
    .beat_last     (sweep_beat_last)
  );

  // Merge the requests, since only one engine runs at a time
  assign read_request = spectrum_read || rxmer_read || sweep_read;
  assign read_bank = ({2{spectrum_read}} & spectrum_read_bank) | ({2{rxmer_read}} & rxmer_read_bank) | ({2{sweep_read}} & sweep_read_bank);
  assign read_row = ({8{spectrum_read}} & spectrum_read_row) | ({8{rxmer_read}} & rxmer_read_row) | ({8{sweep_read}} & sweep_read_row);
  assign write_request = spectrum_write || rxmer_write || sweep_write;
  assign write_bank = ({2{spectrum_write}} & spectrum_write_bank) | ({2{rxmer_write}} & rxmer_write_bank) | ({2{sweep_write}} & sweep_write_bank);
  assign write_row = ({8{spectrum_write}} & spectrum_write_row) | ({8{rxmer_write}} & rxmer_write_row) | ({8{sweep_write}} & sweep_write_row);

  assign lane_set = spectrum_lane_set | rxmer_lane_set;
  assign lane_value = spectrum_capture ? spectrum_lane_value : rxmer_lane_value;
  assign lane_clear = spectrum_lane_clear || rxmer_lane_clear;
  assign sum_load = spectrum_sum_load || rxmer_sum_load;
  assign sum_select_next = spectrum_sum_select_next | rxmer_sum_select_next;

  assign beat_load = spectrum_beat_load || sweep_beat_load;
  assign beat_select = ({4{spectrum_beat_load}} & spectrum_beat_select) | sweep_beat_select;
  assign beat_last_in = spectrum_beat_load ? spectrum_beat_last : sweep_beat_last;

  pnm_acc_datapath u_datapath (
    .clk               (clk),
    .rst_n             (rst_n),
    .read_request      (read_request),
    .read_bank         (read_bank),
    .read_row          (read_row),
    .write_request     (write_request),
    .write_bank        (write_bank),
    .write_row         (write_row),
    .lane_set          (lane_set),
    .lane_value        (lane_value),
    .lane_clear        (lane_clear),
    .sum_load          (sum_load),
    .sum_select_next   (sum_select_next),
    .sum_clear         (sweep_sum_clear),
    .beat_load         (beat_load),
    .beat_select       (beat_select),
    .beat_last_in      (beat_last_in),
    .beat_droppable_in (spectrum_beat_load),
    .bank_enable       (bank_enable),
    .bank_write        (bank_write),
    .bank_address      (bank_address),
    .bank_write_data   (bank_write_data),
    .bank_read_data    (bank_read_data),
    .beat_valid        (beat_valid),
    .beat_data         (beat_data),
    .beat_last         (beat_last),
    .beat_droppable    (beat_droppable)
  );

  // Banks
  pnm_sram_256x128 u_bank0 (
    .clk   (clk),
    .ce    (bank_enable[0]),
    .we    (bank_write[0]),
    .addr  (bank_address[0]),
    .wdata (bank_write_data),
    .rdata (bank_read_data[0])
  );

  pnm_sram_256x128 u_bank1 (
    .clk   (clk),
    .ce    (bank_enable[1]),
    .we    (bank_write[1]),
    .addr  (bank_address[1]),
    .wdata (bank_write_data),
    .rdata (bank_read_data[1])
  );

  pnm_sram_256x128 u_bank2 (
    .clk   (clk),
    .ce    (bank_enable[2]),
    .we    (bank_write[2]),
    .addr  (bank_address[2]),
    .wdata (bank_write_data),
    .rdata (bank_read_data[2])
  );

  pnm_sram_256x128 u_bank3 (
    .clk   (clk),
    .ce    (bank_enable[3]),
    .we    (bank_write[3]),
    .addr  (bank_address[3]),
    .wdata (bank_write_data),
    .rdata (bank_read_data[3])
  );

  pnm_acc_result u_result (
    .clk            (clk),
    .rst_n          (rst_n),
    .beat_valid     (beat_valid),
    .beat_data      (beat_data),
    .beat_last      (beat_last),
    .beat_droppable (beat_droppable),
    .head_valid     (head_valid),
    .head_data      (head_data),
    .head_last      (head_last),
    .head_pop       (head_pop),
    .count          (fifo_count),
    .marker_owed    (marker_owed),
    .drop           (acc_drop),
    .average_done   (acc_average_done)
  );

  pnm_acc_output u_output (
    .clk          (clk),
    .rst_n        (rst_n),
    .head_valid   (head_valid),
    .head_data    (head_data),
    .head_last    (head_last),
    .head_pop     (head_pop),
    .result_valid (result_valid),
    .result_ready (result_ready),
    .result_data  (result_data),
    .result_last  (result_last)
  );

  a_one_reader: assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, spectrum_read} + {1'b0, rxmer_read} + {1'b0, sweep_read} <= 2'd1);

  a_one_writer: assert property (@(posedge clk) disable iff (!rst_n)
    {1'b0, spectrum_write} + {1'b0, rxmer_write} + {1'b0, sweep_write} <= 2'd1);

  a_one_beat: assert property (@(posedge clk) disable iff (!rst_n)
    !(spectrum_beat_load && sweep_beat_load));

endmodule
