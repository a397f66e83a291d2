// ----------------------------------------------------------------------------
// estuary_ec.sv  Frequency-domain echo canceller, top level
// ----------------------------------------------------------------------------

module estuary_ec #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,

  // Receive samples, west edge
  input  logic        rx_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,

  // Transmit reference and packets, west edge
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [1:0]  ref_type,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,

  // Cancelled samples, east edge
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,

  // Monitor stream, north edge
  output logic        mon_valid,
  input  logic        mon_ready,
  output logic [31:0] mon_data,

  // Scan, south edge
  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Chains are stitched by the flow
  assign scan_out = 8'd0;

  // ==========================================================================
  // Reset
  // ==========================================================================
  logic rst_n_sync;

  ec_reset_sync u_reset_sync (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_mode  (scan_mode),
    .rst_n_sync (rst_n_sync)
  );

  // ==========================================================================
  // Sequencer
  // ==========================================================================
  logic        init_active;
  logic [7:0]  init_address;
  logic        init_done;
  logic        init_small_memories;
  logic        period_start;
  logic [2:0]  period_index;
  logic [8:0]  bulk_delay;
  logic        bulk_write;
  logic [8:0]  bulk_written;
  logic        packet_valid;
  logic [1:0]  packet_type;
  logic [15:0] packet_i;
  logic [15:0] packet_q;
  logic        packet_bulk_write;
  logic [8:0]  packet_bulk_delay;
  logic        block_first;
  logic        block_last;
  logic [8:0]  block_last_number;
  logic        interval_event;
  logic        underrun_event;
  logic        ring_fetch;
  logic        error_fetch;
  logic [31:0] ring_word;
  logic [31:0] error_word;
  logic        fft_push;
  logic        fft_inverse;
  logic [15:0] fft_in_re;
  logic [15:0] fft_in_im;
  logic        fft_valid;
  logic [5:0]  fft_bin;
  logic [15:0] fft_out_re;
  logic [15:0] fft_out_im;
  logic [1:0]  spectrum_write;
  logic        error_out;
  logic        estimate_out;
  logic [1:0]  filter_start;
  logic [1:0]  update_start;
  logic        pass_reset;
  logic        pass_freeze;
  logic [1:0]  estimate_valid;
  logic [31:0] estimate_word [2];
  logic [1:0]  estimate_pop;
  logic [15:0] pass_floor;
  logic [4:0]  pass_step_min;
  logic [4:0]  pass_step_max;
  logic        step_request;
  logic        step_lane;
  logic [5:0]  step_bin;
  logic        step_valid;
  logic [15:0] step_px;
  logic [15:0] step_pe;
  logic [7:0]  step_ratio;
  logic [4:0]  step_shift;

  assign init_small_memories = init_active & (init_address[7:6] == 2'd0);

  ec_seq #(
    .LANES (LANES)
  ) u_seq (
    .clk                (clk),
    .rst_n              (rst_n_sync),
    .scan_mode          (scan_mode),
    .packet_valid       (packet_valid),
    .packet_type        (packet_type),
    .packet_i           (packet_i),
    .packet_q           (packet_q),
    .packet_bulk_write  (packet_bulk_write),
    .packet_bulk_delay  (packet_bulk_delay),
    .block_first        (block_first),
    .block_last         (block_last),
    .block_last_number  (block_last_number),
    .interval_event     (interval_event),
    .underrun_event     (underrun_event),
    .init_active        (init_active),
    .init_address       (init_address),
    .init_done          (init_done),
    .period_start       (period_start),
    .period_index       (period_index),
    .bulk_delay         (bulk_delay),
    .bulk_write         (bulk_write),
    .bulk_written       (bulk_written),
    .ring_fetch         (ring_fetch),
    .error_fetch        (error_fetch),
    .ring_word          (ring_word),
    .error_word         (error_word),
    .fft_push           (fft_push),
    .fft_inverse        (fft_inverse),
    .fft_in_re          (fft_in_re),
    .fft_in_im          (fft_in_im),
    .fft_valid          (fft_valid),
    .fft_bin            (fft_bin),
    .spectrum_write     (spectrum_write),
    .error_out          (error_out),
    .estimate_out       (estimate_out),
    .filter_start       (filter_start),
    .update_start       (update_start),
    .pass_reset         (pass_reset),
    .pass_freeze        (pass_freeze),
    .estimate_valid     (estimate_valid),
    .estimate_word_even (estimate_word[0]),
    .estimate_word_odd  (estimate_word[1]),
    .estimate_pop       (estimate_pop),
    .pass_floor         (pass_floor),
    .pass_step_min      (pass_step_min),
    .pass_step_max      (pass_step_max),
    .step_request       (step_request),
    .step_done          (step_valid),
    .step_lane          (step_lane),
    .step_bin           (step_bin),
    .step_ratio         (step_ratio),
    .step_shift         (step_shift),
    .mon_valid          (mon_valid),
    .mon_ready          (mon_ready),
    .mon_data           (mon_data)
  );

  // ==========================================================================
  // Framing, ring and echo memory
  // ==========================================================================
  logic        ring_rd_en;
  logic [7:0]  ring_rd_addr;
  logic [31:0] ring_rd_data;
  logic        ring_wr_en;
  logic [7:0]  ring_wr_addr;
  logic [31:0] ring_wr_data;
  logic        echo_rd_en;
  logic [5:0]  echo_rd_addr;
  logic [63:0] echo_rd_data;
  logic        echo_wr_en;
  logic [5:0]  echo_wr_addr;
  logic [63:0] echo_wr_data;
  logic [63:0] echo_wr_mask;

  ec_frame u_frame (
    .clk               (clk),
    .rst_n             (rst_n_sync),
    .scan_mode         (scan_mode),
    .rx_valid          (rx_valid),
    .rx_i              (rx_i),
    .rx_q              (rx_q),
    .ref_valid         (ref_valid),
    .ref_ready         (ref_ready),
    .ref_type          (ref_type),
    .ref_i             (ref_i),
    .ref_q             (ref_q),
    .out_valid         (out_valid),
    .out_i             (out_i),
    .out_q             (out_q),
    .init_active       (init_active),
    .init_address      (init_address),
    .init_done         (init_done),
    .period_start      (period_start),
    .period_parity     (period_index[0]),
    .bulk_delay        (bulk_delay),
    .bulk_write        (bulk_write),
    .bulk_written      (bulk_written),
    .block_first       (block_first),
    .block_last        (block_last),
    .block_last_number (block_last_number),
    .interval_event    (interval_event),
    .underrun_event    (underrun_event),
    .packet_valid      (packet_valid),
    .packet_type       (packet_type),
    .packet_i          (packet_i),
    .packet_q          (packet_q),
    .packet_bulk_write (packet_bulk_write),
    .packet_bulk_delay (packet_bulk_delay),
    .ring_fetch        (ring_fetch),
    .ring_word         (ring_word),
    .error_fetch       (error_fetch),
    .error_word        (error_word),
    .estimate_write    (estimate_out),
    .estimate_index    (fft_bin[4:0]),
    .estimate_data     ({fft_out_re, fft_out_im}),
    .ring_rd_en        (ring_rd_en),
    .ring_rd_addr      (ring_rd_addr),
    .ring_rd_data      (ring_rd_data),
    .ring_wr_en        (ring_wr_en),
    .ring_wr_addr      (ring_wr_addr),
    .ring_wr_data      (ring_wr_data),
    .echo_rd_en        (echo_rd_en),
    .echo_rd_addr      (echo_rd_addr),
    .echo_rd_data      (echo_rd_data),
    .echo_wr_en        (echo_wr_en),
    .echo_wr_addr      (echo_wr_addr),
    .echo_wr_data      (echo_wr_data),
    .echo_wr_mask      (echo_wr_mask)
  );

  ec_sram_2p_256x32 u_ring (
    .clk     (clk),
    .rd_en   (ring_rd_en),
    .rd_addr (ring_rd_addr),
    .rd_data (ring_rd_data),
    .wr_en   (ring_wr_en),
    .wr_addr (ring_wr_addr),
    .wr_data (ring_wr_data)
  );

  ec_sram_1p_64x64 u_echo (
    .clk     (clk),
    .rd_en   (echo_rd_en),
    .rd_addr (echo_rd_addr),
    .rd_data (echo_rd_data),
    .wr_en   (echo_wr_en),
    .wr_addr (echo_wr_addr),
    .wr_data (echo_wr_data),
    .wr_mask (echo_wr_mask)
  );

  // ==========================================================================
  // Transform engine
  // ==========================================================================
  ec_fft u_fft (
    .clk         (clk),
    .rst_n       (rst_n_sync),
    .test_enable (scan_mode),
    .push        (fft_push),
    .in_inverse  (fft_inverse),
    .in_re       (fft_in_re),
    .in_im       (fft_in_im),
    .out_valid   (fft_valid),
    .out_bin     (fft_bin),
    .out_re      (fft_out_re),
    .out_im      (fft_out_im)
  );

  // ==========================================================================
  // Lanes
  // ==========================================================================
  logic [1:0]  lane_update_busy;
  logic [1:0]  lane_estimate_valid;
  logic [31:0] lane_estimate_word [2];
  logic [1:0]  lane_error_read;
  logic [1:0]  lane_error_write;
  logic [1:0]  lane_state_read;
  logic [1:0]  lane_state_write;
  logic [1:0]  lane_state_upper;
  logic [5:0]  lane_bin [2];
  logic [1:0]  lane_step_request;
  logic [1:0]  lane_spectrum_request;
  logic [31:0] lane_step_spectrum [2];
  logic [63:0] error_rd_data;
  logic [63:0] state_rd_data;

  ec_lane #(
    .INDEX (0)
  ) u_lane0 (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_mode        (scan_mode),
    .init_done        (init_done),
    .init_address     (init_address),
    .filter_start     (filter_start[0]),
    .update_start     (update_start[0]),
    .period_index     (period_index),
    .pass_reset       (pass_reset),
    .pass_freeze      (pass_freeze),
    .update_busy      (lane_update_busy[0]),
    .spectrum_write   (spectrum_write[0]),
    .spectrum_bin     (fft_bin[5:1]),
    .spectrum_word    ({fft_out_re, fft_out_im}),
    .estimate_valid   (lane_estimate_valid[0]),
    .estimate_word    (lane_estimate_word[0]),
    .error_read       (lane_error_read[0]),
    .error_write      (lane_error_write[0]),
    .state_read       (lane_state_read[0]),
    .state_write      (lane_state_write[0]),
    .state_upper      (lane_state_upper[0]),
    .bin_address      (lane_bin[0]),
    .error_read_data  (error_rd_data),
    .state_read_data  (state_rd_data),
    .step_request     (lane_step_request[0]),
    .step_spectrum    (lane_step_spectrum[0]),
    .spectrum_request (lane_spectrum_request[0]),
    .step_shift       (step_shift)
  );

  ec_lane #(
    .INDEX (1)
  ) u_lane1 (
    .clk              (clk),
    .rst_n            (rst_n_sync),
    .scan_mode        (scan_mode),
    .init_done        (init_done),
    .init_address     (init_address),
    .filter_start     (filter_start[1]),
    .update_start     (update_start[1]),
    .period_index     (period_index),
    .pass_reset       (pass_reset),
    .pass_freeze      (pass_freeze),
    .update_busy      (lane_update_busy[1]),
    .spectrum_write   (spectrum_write[1]),
    .spectrum_bin     (fft_bin[5:1]),
    .spectrum_word    ({fft_out_re, fft_out_im}),
    .estimate_valid   (lane_estimate_valid[1]),
    .estimate_word    (lane_estimate_word[1]),
    .error_read       (lane_error_read[1]),
    .error_write      (lane_error_write[1]),
    .state_read       (lane_state_read[1]),
    .state_write      (lane_state_write[1]),
    .state_upper      (lane_state_upper[1]),
    .bin_address      (lane_bin[1]),
    .error_read_data  (error_rd_data),
    .state_read_data  (state_rd_data),
    .step_request     (lane_step_request[1]),
    .step_spectrum    (lane_step_spectrum[1]),
    .spectrum_request (lane_spectrum_request[1]),
    .step_shift       (step_shift)
  );

  // ==========================================================================
  // Echo spectrum queues, beside the engine
  // ==========================================================================
  ec_queue u_queue0 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_mode  (scan_mode),
    .push_valid (lane_estimate_valid[0]),
    .push_word  (lane_estimate_word[0]),
    .head_valid (estimate_valid[0]),
    .head_word  (estimate_word[0]),
    .pop        (estimate_pop[0])
  );

  ec_queue u_queue1 (
    .clk        (clk),
    .rst_n      (rst_n_sync),
    .scan_mode  (scan_mode),
    .push_valid (lane_estimate_valid[1]),
    .push_word  (lane_estimate_word[1]),
    .head_valid (estimate_valid[1]),
    .head_word  (estimate_word[1]),
    .pop        (estimate_pop[1])
  );

  // ==========================================================================
  // Lane requests, registered on arrival in the center band
  // ==========================================================================
  // Every request crosses a macro row, so it lands on a register before the
  // selects of the shared memories. A request reaches its memory one cycle
  // after the lane issues it.
  logic [1:0]  request_busy;
  logic [1:0]  request_error_read;
  logic [1:0]  request_error_write;
  logic [1:0]  request_state_read;
  logic [1:0]  request_state_write;
  logic [1:0]  request_state_upper;
  logic [1:0]  request_step;
  logic [1:0]  request_spectrum_select;
  logic        request_memory_select_n;
  logic [5:0]  request_bin [2];
  logic [31:0] request_spectrum [2];

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      request_busy <= '0;
      request_error_read <= '0;
      request_error_write <= '0;
      request_state_read <= '0;
      request_state_write <= '0;
      request_state_upper <= '0;
      request_step <= '0;
      request_spectrum_select <= '0;
      request_memory_select_n <= 1'b1;
    end else begin
      request_busy <= lane_update_busy;
      request_error_read <= lane_error_read;
      request_error_write <= lane_error_write;
      request_state_read <= lane_state_read;
      request_state_write <= lane_state_write;
      request_state_upper <= lane_state_upper;
      request_step <= lane_step_request;
      request_spectrum_select <= lane_spectrum_request;
      request_memory_select_n <= ~lane_spectrum_request[1];
    end
  end

  always_ff @(posedge clk) begin
    request_bin[0] <= lane_bin[0];
    request_bin[1] <= lane_bin[1];
    request_spectrum[0] <= lane_step_spectrum[0];
    request_spectrum[1] <= lane_step_spectrum[1];
  end

  // ==========================================================================
  // Clearing of u_err and u_state
  // ==========================================================================
  // Address and write flag come from a counter beside the memories' selects,
  // which runs with the initialization count from reset, so the count's
  // route does not reach the macros' early-clocked pins. It counts on its
  // own because synthesis would merge registers loaded from the count with
  // those of u_echo. The clearing keeps its cycles.
  logic       small_clearing;
  logic [5:0] small_clear_address;

  always_ff @(posedge clk or negedge rst_n_sync) begin
    if (!rst_n_sync) begin
      small_clearing <= 1'b1;
      small_clear_address <= '0;
    end else if (small_clearing) begin
      small_clearing <= small_clear_address != 6'd63;
      small_clear_address <= small_clear_address + 6'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      assert (small_clearing == init_small_memories);
      if (small_clearing) begin
        assert (small_clear_address == init_address[5:0]);
      end
    end
  end

  // ==========================================================================
  // Error spectrum memory, shared by the engine and both lanes
  // ==========================================================================
  // The engine writes E to the lower halves and the lanes move retiring
  // spectra to the upper halves, so each half has one data source and the
  // mask picks the half.
  logic        lane_odd_shared;
  logic [31:0] lane_spectrum;
  logic [31:0] memory_spectrum;
  logic        error_rd_en;
  logic [5:0]  error_rd_addr;
  logic        error_wr_en;
  logic [5:0]  error_wr_addr;
  logic [63:0] error_wr_data;
  logic [63:0] error_wr_mask;

  // The step unit and the upper halves of u_err and u_state take the word
  // through multiplexers of their own, each with its own copy of lane 1's
  // flag. The memories' copy is stored inverted, because synthesis merges
  // flip-flops that hold the same value.
  assign lane_odd_shared = request_spectrum_select[1];
  assign lane_spectrum = lane_odd_shared ? request_spectrum[1] : request_spectrum[0];
  assign memory_spectrum = request_memory_select_n ? request_spectrum[0] : request_spectrum[1];

  assign error_rd_en = request_error_read[0] | request_error_read[1];
  assign error_rd_addr = request_error_read[1] ? request_bin[1] : request_bin[0];
  assign error_wr_en = small_clearing | error_out | request_error_write[0] | request_error_write[1];
  assign error_wr_data = small_clearing ? 64'd0 : {memory_spectrum, fft_out_re, fft_out_im};

  always_comb begin
    if (small_clearing) begin
      error_wr_addr = small_clear_address;
      error_wr_mask = {64{1'b1}};
    end else if (error_out) begin
      error_wr_addr = fft_bin;
      error_wr_mask = {32'd0, {32{1'b1}}};
    end else begin
      error_wr_addr = request_error_write[1] ? request_bin[1] : request_bin[0];
      error_wr_mask = {{32{1'b1}}, 32'd0};
    end
  end

  ec_sram_1p_64x64 u_err (
    .clk     (clk),
    .rd_en   (error_rd_en),
    .rd_addr (error_rd_addr),
    .rd_data (error_rd_data),
    .wr_en   (error_wr_en),
    .wr_addr (error_wr_addr),
    .wr_data (error_wr_data),
    .wr_mask (error_wr_mask)
  );

  // ==========================================================================
  // Power and step state memory, shared by both lanes
  // ==========================================================================
  logic        state_rd_en;
  logic [5:0]  state_rd_addr;
  logic        state_wr_en;
  logic [5:0]  state_wr_addr;
  logic [63:0] state_wr_data;
  logic [63:0] state_wr_mask;
  logic        state_move;

  assign state_rd_en = request_state_read[0] | request_state_read[1];
  assign state_rd_addr = request_state_read[1] ? request_bin[1] : request_bin[0];
  assign state_wr_en = small_clearing | request_state_write[0] | request_state_write[1];
  assign state_wr_addr = small_clearing ? small_clear_address : (request_state_write[1] ? request_bin[1] : request_bin[0]);
  assign state_wr_data = small_clearing ? 64'd0 : {memory_spectrum, step_px, step_pe};
  assign state_move = request_state_write[1] ? request_state_upper[1] : request_state_upper[0];

  always_comb begin
    if (small_clearing) begin
      state_wr_mask = {64{1'b1}};
    end else if (state_move) begin
      state_wr_mask = {{32{1'b1}}, 32'd0};
    end else begin
      state_wr_mask = {32'd0, {32{1'b1}}};
    end
  end

  ec_sram_1p_64x64 u_state (
    .clk     (clk),
    .rd_en   (state_rd_en),
    .rd_addr (state_rd_addr),
    .rd_data (state_rd_data),
    .wr_en   (state_wr_en),
    .wr_addr (state_wr_addr),
    .wr_data (state_wr_data),
    .wr_mask (state_wr_mask)
  );

  // Each shared memory serves one client a cycle
  function automatic logic at_most_one(input logic [5:0] requests);
    at_most_one = ((requests & (requests - 6'd1)) == 6'd0);
  endfunction

  always_ff @(posedge clk) begin
    if (rst_n_sync) begin
      assert (at_most_one({init_small_memories, error_out, request_error_read, request_error_write}));
      assert (at_most_one({1'b0, init_small_memories, request_state_read, request_state_write}));
      assert (at_most_one({4'd0, request_step}));
      assert (!(lane_odd_shared && (request_step[0] || request_error_write[0] || request_state_write[0])));
      assert (request_spectrum_select == (request_step | request_error_write | request_state_write));
      assert (request_memory_select_n == ~request_spectrum_select[1]);
      if (step_request) begin
        assert (request_busy != 2'd0);
      end
    end
  end

  // ==========================================================================
  // Step unit, clocked only through the update passes
  // ==========================================================================
  logic step_clock;

  assign step_request = request_step[0] | request_step[1];
  assign step_lane = request_step[1];
  assign step_bin = request_step[1] ? request_bin[1] : request_bin[0];

  ec_clock_gate u_gate_step (
    .clk         (clk),
    .enable      ((request_busy != 2'd0) | ~rst_n_sync),
    .test_enable (scan_mode),
    .gclk        (step_clock)
  );

  ec_step u_step (
    .clk       (step_clock),
    .rst_n     (rst_n_sync),
    .scan_mode (scan_mode),
    .in_valid  (step_request),
    .x_re      (lane_spectrum[31:16]),
    .x_im      (lane_spectrum[15:0]),
    .e_re      (error_rd_data[31:16]),
    .e_im      (error_rd_data[15:0]),
    .px_old    (state_rd_data[31:16]),
    .pe_old    (state_rd_data[15:0]),
    .reg_floor (pass_floor),
    .step_min  (pass_step_min),
    .step_max  (pass_step_max),
    .out_valid (step_valid),
    .px_new    (step_px),
    .pe_new    (step_pe),
    .ratio     (step_ratio),
    .shift     (step_shift)
  );

endmodule
