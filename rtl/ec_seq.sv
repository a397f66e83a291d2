// ----------------------------------------------------------------------------
// ec_seq.sv  Packet decoder, registers, block sequencer and monitor stream
// ----------------------------------------------------------------------------

module ec_seq #(
  parameter int LANES = 2
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // Reference words from the input register
  input  logic        packet_valid,
  input  logic [1:0]  packet_type,
  input  logic [15:0] packet_i,
  input  logic [15:0] packet_q,
  input  logic        packet_bulk_write,
  input  logic [8:0]  packet_bulk_delay,

  // Receive and ring events
  input  logic        block_first,
  input  logic        block_last,
  input  logic [8:0]  block_last_number,
  input  logic        interval_event,
  input  logic        underrun_event,

  // Initialization pass
  output logic        init_active,
  output logic [7:0]  init_address,
  output logic        init_done,

  // Period
  output logic        period_start,
  output logic [2:0]  period_index,
  output logic [8:0]  bulk_delay,
  output logic        bulk_write,
  output logic [8:0]  bulk_written,

  // Framing unit fetches
  output logic        ring_fetch,
  output logic        error_fetch,
  input  logic [31:0] ring_word,
  input  logic [31:0] error_word,

  // Engine
  output logic        fft_push,
  output logic        fft_inverse,
  output logic [15:0] fft_in_re,
  output logic [15:0] fft_in_im,
  input  logic        fft_valid,
  input  logic [5:0]  fft_bin,
  output logic [1:0]  spectrum_write,
  output logic        error_out,
  output logic        estimate_out,

  // Lanes
  output logic [1:0]  filter_start,
  output logic [1:0]  update_start,
  output logic        pass_reset,
  output logic        pass_freeze,
  input  logic [1:0]  estimate_valid,
  input  logic [31:0] estimate_word_even,
  input  logic [31:0] estimate_word_odd,
  output logic [1:0]  estimate_pop,

  // Step unit
  output logic [15:0] pass_floor,
  output logic [4:0]  pass_step_min,
  output logic [4:0]  pass_step_max,
  input  logic        step_request,
  input  logic        step_done,
  input  logic        step_lane,
  input  logic [5:0]  step_bin,
  input  logic [7:0]  step_ratio,
  input  logic [4:0]  step_shift,

  // Monitor stream
  output logic        mon_valid,
  input  logic        mon_ready,
  output logic [31:0] mon_data
);

  // Register addresses
  localparam logic [7:0] AddressControl   = 8'h00;
  localparam logic [7:0] AddressStepMin   = 8'h01;
  localparam logic [7:0] AddressStepMax   = 8'h02;
  localparam logic [7:0] AddressFloor     = 8'h03;
  localparam logic [7:0] AddressBulkDelay = 8'h04;
  localparam logic [7:0] AddressAlign     = 8'h05;
  localparam logic [7:0] AddressStatus    = 8'h08;
  localparam logic [7:0] AddressInterval  = 8'h09;
  localparam logic [7:0] AddressReserved  = 8'h0A;
  localparam logic [7:0] AddressReadDrop  = 8'h0B;
  localparam logic [7:0] AddressBlock     = 8'h0C;
  localparam logic [7:0] AddressLoop      = 8'h0D;
  localparam logic [7:0] AddressId        = 8'h0F;

  // Period schedule, in cycles from the period start
  localparam int PeriodCycles      = 576;
  localparam int RingFirst         = 2;
  localparam int RingLast          = 65;
  localparam int PushFirst         = 4;
  localparam int PushFixedLast     = 195;
  localparam int ErrorFirst        = 98;
  localparam int ErrorLast         = 128;
  localparam int FilterEven        = 129;
  localparam int FilterOdd         = 140;
  localparam int UpdateEven        = 385;
  localparam int UpdateOdd         = 397;
  localparam int HeaderCycle       = 388;
  localparam int LatchCycle        = 389;
  localparam int LoopLimit         = 2047;
  localparam int StartsOwedLimit   = 255;
  localparam int LoopEntries       = 16;

  // Engine push numbers within a period
  localparam int PushEstimateFirst = 192;
  localparam int PushFlushFirst    = 256;
  localparam int PushTotal         = 384;
  localparam int EngineLatency     = 73;

  // Reset opens the gates of reset flops, so the reset values also load when
  // the reset is already low as the clock starts
  logic reset_open;

  assign reset_open = ~rst_n;

  // ==========================================================================
  // Initialization pass
  // ==========================================================================
  logic       init_clock;
  logic [8:0] init_count;

  ec_clock_gate u_gate_init (
    .clk         (clk),
    .enable      (~init_count[8] | reset_open),
    .test_enable (scan_mode),
    .gclk        (init_clock)
  );

  always_ff @(posedge init_clock or negedge rst_n) begin
    if (!rst_n) begin
      init_count <= '0;
    end else begin
      init_count <= init_count + 9'd1;
    end
  end

  assign init_done = init_count[8];
  assign init_active = ~init_count[8];
  assign init_address = init_count[7:0];

  // ==========================================================================
  // Period timing
  // ==========================================================================
  // A period starts with the first sample of its block, but never sooner
  // than 576 cycles after the previous start. Every start owed to a block
  // whose first sample came sooner is counted, and each begins exactly 576
  // cycles after the one before it (up to StartsOwedLimit owed at once).
  logic        running;
  logic [9:0]  elapsed;
  logic [7:0]  starts_owed;
  logic [15:0] period_count;
  logic        period_early;
  logic        start_owed;

  assign start_owed = starts_owed != 8'd0;
  assign period_early = elapsed < 10'(PeriodCycles);
  assign period_start = running ? (~period_early & (start_owed | block_first)) : block_first;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      running <= 1'b0;
      elapsed <= '0;
      starts_owed <= '0;
    end else begin
      if (period_start) begin
        running <= 1'b1;
        elapsed <= 10'd1;
      end else if (running && elapsed != 10'h3FF) begin
        elapsed <= elapsed + 10'd1;
      end
      // A start takes the oldest owed block, and a first sample that does
      // not start its period is owed
      if (period_start & start_owed & ~block_first) begin
        starts_owed <= starts_owed - 8'd1;
      end else if (~period_start & block_first & (starts_owed != 8'(StartsOwedLimit))) begin
        starts_owed <= starts_owed + 8'd1;
      end
    end
  end

  // Period index and the bulk delay it applies
  logic       period_clock;
  logic [8:0] bulk_applied;

  ec_clock_gate u_gate_period (
    .clk         (clk),
    .enable      (period_start | reset_open),
    .test_enable (scan_mode),
    .gclk        (period_clock)
  );

  always_ff @(posedge period_clock or negedge rst_n) begin
    if (!rst_n) begin
      period_count <= '0;
      bulk_applied <= '0;
    end else begin
      if (running) begin
        period_count <= period_count + 16'd1;
      end
      bulk_applied <= bulk_delay;
    end
  end

  assign period_index = period_count[2:0];

  // Schedule points of the current period
  logic at_header;
  logic at_latch;

  assign ring_fetch = running & (elapsed >= 10'(RingFirst)) & (elapsed <= 10'(RingLast));
  assign error_fetch = running & (elapsed >= 10'(ErrorFirst)) & (elapsed <= 10'(ErrorLast)) & ~elapsed[0];
  assign at_header = running & (elapsed == 10'(HeaderCycle));
  assign at_latch = running & (elapsed == 10'(LatchCycle));

  // Pass starts leave from registers, decoded a cycle ahead, because they
  // cross to the lanes' bands
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filter_start <= '0;
      update_start <= '0;
    end else begin
      filter_start[0] <= running & (elapsed == 10'(FilterEven - 1));
      filter_start[1] <= running & (elapsed == 10'(FilterOdd - 1)) & (LANES > 1);
      update_start[0] <= running & (elapsed == 10'(UpdateEven - 1));
      update_start[1] <= running & (elapsed == 10'(UpdateOdd - 1)) & (LANES > 1);
    end
  end

  // ==========================================================================
  // Engine pushes
  // ==========================================================================
  // Every period pushes six whole transforms, so each one starts on a
  // multiple of 64 pushes: X, E, flush, Y paced by the lanes, two flushes.
  logic       push_fixed;
  logic       push_estimate;
  logic       push_flush;
  logic       estimate_ready;
  logic [8:0] push_index;
  logic [8:0] last_push;

  assign push_fixed = running & (elapsed >= 10'(PushFirst)) & (elapsed <= 10'(PushFixedLast));
  assign estimate_ready = push_index[0] ? estimate_valid[1] : estimate_valid[0];
  assign push_estimate = (push_index >= 9'(PushEstimateFirst)) & (push_index < 9'(PushFlushFirst)) & estimate_ready;
  assign push_flush = (push_index >= 9'(PushFlushFirst)) & (push_index < 9'(PushTotal));
  assign fft_push = push_fixed | push_estimate | push_flush;
  assign estimate_pop[0] = push_estimate & ~push_index[0];
  assign estimate_pop[1] = push_estimate & push_index[0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      push_index <= 9'(PushTotal);
      last_push <= '0;
    end else begin
      if (period_start) begin
        push_index <= '0;
      end else if (fft_push) begin
        push_index <= push_index + 9'd1;
      end
      if (fft_push) begin
        last_push <= push_index;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (period_start && running) begin
        assert (push_index == 9'(PushTotal));
      end
      if (push_fixed) begin
        assert (push_index == 9'(elapsed - 10'(PushFirst)));
      end
    end
  end

  // Engine input words. The source of the word and the direction are
  // decoded for the index that the next cycle will hold and registered, so
  // that no decode of the push index stands in front of the engine's input
  // register. The index resets to 384, which selects no source.
  logic [8:0] push_index_next;
  logic       input_ring;
  logic       input_error;
  logic       input_even;
  logic       input_odd;

  assign push_index_next = period_start ? 9'd0 : (push_index + {8'd0, fft_push});

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      input_ring <= 1'b0;
      input_error <= 1'b0;
      input_even <= 1'b0;
      input_odd <= 1'b0;
      fft_inverse <= 1'b0;
    end else begin
      input_ring <= push_index_next < 9'd64;
      input_error <= (push_index_next >= 9'd96) & (push_index_next < 9'd128);
      input_even <= (push_index_next >= 9'(PushEstimateFirst)) & (push_index_next < 9'(PushFlushFirst)) & ~push_index_next[0];
      input_odd <= (push_index_next >= 9'(PushEstimateFirst)) & (push_index_next < 9'(PushFlushFirst)) & push_index_next[0];
      fft_inverse <= (push_index_next >= 9'(PushEstimateFirst)) & (push_index_next < 9'(PushFlushFirst));
    end
  end

  assign {fft_in_re, fft_in_im} = ({32{input_ring}} & ring_word) | ({32{input_error}} & error_word) | ({32{input_even}} & estimate_word_even) | ({32{input_odd}} & estimate_word_odd);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (input_ring == (push_index < 9'd64));
      assert (input_error == ((push_index >= 9'd96) && (push_index < 9'd128)));
      assert (fft_inverse == ((push_index >= 9'(PushEstimateFirst)) && (push_index < 9'(PushFlushFirst))));
      assert ((input_even || input_odd) == fft_inverse);
      if (fft_inverse) begin
        assert (input_odd == push_index[0]);
      end
    end
  end

  // Engine results, named by the transform they belong to. The reference
  // spectrum crosses to the lanes, so its write strobes are registered in
  // step with the engine's output register. Storage positions 0 to 31 of X
  // hold lane 0's bins.
  logic estimate_done;

  // The estimate strobe is registered as well, because it selects the
  // write of u_echo, whose inputs are timed against the macro's early clock.
  // Push n puts out storage position n - 73, whose bit 0 is bin bit 5.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_write <= '0;
      estimate_out <= 1'b0;
    end else begin
      spectrum_write[0] <= fft_push & (push_index >= 9'(EngineLatency)) & (push_index < 9'(EngineLatency + 32));
      spectrum_write[1] <= fft_push & (push_index >= 9'(EngineLatency + 32)) & (push_index < 9'(EngineLatency + 64));
      estimate_out <= fft_push & (push_index >= 9'(EngineLatency + PushEstimateFirst)) & (push_index < 9'(EngineLatency + PushFlushFirst)) & ~push_index[0];
    end
  end

  assign error_out = fft_valid & (last_push >= 9'(EngineLatency + 64)) & (last_push < 9'(EngineLatency + 128));
  assign estimate_done = estimate_out & (fft_bin == 6'd63);

  // ==========================================================================
  // Packet decode
  // ==========================================================================
  logic       write_strobe;
  logic       read_strobe;
  logic       reserved_strobe;
  logic [7:0] address;
  logic       control_write;
  logic       align_write;
  logic       status_write;

  assign write_strobe = packet_valid & (packet_type == 2'd1);
  assign read_strobe = packet_valid & (packet_type == 2'd2);
  assign reserved_strobe = packet_valid & (packet_type == 2'd3);
  assign address = packet_i[7:0];
  assign control_write = write_strobe & (address == AddressControl);
  assign align_write = write_strobe & (address == AddressAlign);
  assign status_write = write_strobe & (address == AddressStatus);

  // ==========================================================================
  // Configuration registers
  // ==========================================================================
  logic        config_clock;
  logic        freeze;
  logic [4:0]  step_min;
  logic [4:0]  step_max;
  logic [15:0] reg_floor;
  logic [8:0]  bulk_register;

  // A write accepted just before a period start is decoded in that start
  // cycle, and the period applies it as if it were already registered. The
  // framing unit decodes and clamps it with the word, a cycle ahead.
  assign bulk_write = packet_bulk_write;
  assign bulk_written = packet_bulk_delay;
  assign bulk_delay = bulk_write ? bulk_written : bulk_register;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (bulk_write == (write_strobe && address == AddressBulkDelay));
      if (bulk_write) begin
        assert (bulk_written == ((packet_q[8:0] > 9'd256) ? 9'd256 : packet_q[8:0]));
      end
    end
  end

  ec_clock_gate u_gate_config (
    .clk         (clk),
    .enable      (write_strobe | reset_open),
    .test_enable (scan_mode),
    .gclk        (config_clock)
  );

  always_ff @(posedge config_clock or negedge rst_n) begin
    if (!rst_n) begin
      freeze <= 1'b0;
      step_min <= 5'd2;
      step_max <= 5'd20;
      reg_floor <= 16'h0010;
      bulk_register <= '0;
    end else begin
      case (address)
        AddressControl: begin
          freeze <= packet_q[0];
        end
        AddressStepMin: begin
          step_min <= packet_q[4:0];
        end
        AddressStepMax: begin
          step_max <= packet_q[4:0];
        end
        AddressFloor: begin
          reg_floor <= packet_q;
        end
        AddressBulkDelay: begin
          bulk_register <= bulk_written;
        end
        default: begin
        end
      endcase
    end
  end

  // ==========================================================================
  // Adaptation reset request and pass settings
  // ==========================================================================
  logic       pass_clock;
  logic       bulk_change;
  logic       reset_request;
  logic       reset_pending;
  logic       frame_enable;
  logic [5:0] frame_block;

  assign bulk_change = period_start & (bulk_delay != bulk_applied);
  assign reset_request = (control_write & packet_q[1]) | align_write | bulk_change;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reset_pending <= 1'b0;
    end else begin
      if (at_latch) begin
        reset_pending <= reset_request;
      end else if (reset_request) begin
        reset_pending <= 1'b1;
      end
    end
  end

  ec_clock_gate u_gate_pass (
    .clk         (clk),
    .enable      (at_latch | reset_open),
    .test_enable (scan_mode),
    .gclk        (pass_clock)
  );

  // The pass of period 0 has no block, so it sends no frame
  always_ff @(posedge pass_clock or negedge rst_n) begin
    if (!rst_n) begin
      pass_reset <= 1'b0;
      pass_freeze <= 1'b0;
      pass_floor <= 16'h0010;
      pass_step_min <= 5'd2;
      pass_step_max <= 5'd20;
      frame_enable <= 1'b0;
      frame_block <= '0;
    end else begin
      pass_reset <= reset_pending;
      pass_freeze <= freeze;
      pass_floor <= reg_floor;
      pass_step_min <= step_min;
      pass_step_max <= step_max;
      frame_enable <= (period_count != 16'd0);
      frame_block <= 6'(period_count - 16'd1);
    end
  end

  // ==========================================================================
  // Loop time
  // ==========================================================================
  // From the last sample of block p-2 to the last estimate word of period p.
  // Each block's time is kept by its number in one of LoopEntries entries:
  // the 11-bit time, how often that count has wrapped since (0, 1, or 2 for
  // two or more) and the number's bits above the entry index. A block ends
  // 128 cycles after the one before at the soonest, so a block that finds
  // its entry taken by a later block has a loop of over 2,047 cycles. With
  // up to 255 starts owed, blocks up to 257 ahead can have ended, so the
  // number has 9 bits.
  logic        loop_clock;
  logic [10:0] timestamp;
  logic        timestamp_wrap;
  logic [LoopEntries-1:0] entry_seen;
  logic [10:0] entry_time  [LoopEntries];
  logic [1:0]  entry_wraps [LoopEntries];
  logic [4:0]  entry_tag   [LoopEntries];
  logic [8:0]  loop_block;
  logic [3:0]  loop_entry;
  logic        loop_start_seen;
  logic        loop_measured;
  logic [12:0] loop_span;
  logic [10:0] loop_cycles;

  assign timestamp_wrap = timestamp == 11'h7FF;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      timestamp <= '0;
      entry_seen <= '0;
    end else begin
      timestamp <= timestamp + 11'd1;
      if (block_last) begin
        entry_seen[block_last_number[3:0]] <= 1'b1;
      end
    end
  end

  for (genvar entry = 0; entry < LoopEntries; entry++) begin : g_sample_time
    logic entry_write;

    assign entry_write = block_last & (block_last_number[3:0] == 4'(entry));

    // The time is taken the cycle after the last sample, and a wrap of this
    // cycle already counts against it
    always_ff @(posedge clk) begin
      if (entry_write) begin
        entry_time[entry] <= timestamp;
        entry_tag[entry] <= block_last_number[8:4];
        entry_wraps[entry] <= {1'b0, timestamp_wrap};
      end else if (timestamp_wrap & ~entry_wraps[entry][1]) begin
        entry_wraps[entry] <= entry_wraps[entry] + 2'd1;
      end
    end
  end

  assign loop_block = period_count[8:0] - 9'd2;
  assign loop_entry = loop_block[3:0];
  assign loop_start_seen = entry_seen[loop_entry];

  // The last sample was taken the cycle before its time was stored
  assign loop_span = {entry_wraps[loop_entry], timestamp} - {2'b00, entry_time[loop_entry]} + 13'd1;
  assign loop_measured = estimate_done & (period_count >= 16'd2) & loop_start_seen;

  ec_clock_gate u_gate_loop (
    .clk         (clk),
    .enable      (loop_measured | reset_open),
    .test_enable (scan_mode),
    .gclk        (loop_clock)
  );

  always_ff @(posedge loop_clock or negedge rst_n) begin
    if (!rst_n) begin
      loop_cycles <= '0;
    end else if ((entry_tag[loop_entry] != loop_block[8:4]) || (loop_span > 13'(LoopLimit))) begin
      loop_cycles <= 11'(LoopLimit);
    end else begin
      loop_cycles <= loop_span[10:0];
    end
  end

  // ==========================================================================
  // Block index
  // ==========================================================================
  logic        block_clock;
  logic        block_update;
  logic [15:0] block_index;

  assign block_update = at_header & (period_count != 16'd0);

  ec_clock_gate u_gate_block (
    .clk         (clk),
    .enable      (block_update | reset_open),
    .test_enable (scan_mode),
    .gclk        (block_clock)
  );

  always_ff @(posedge block_clock or negedge rst_n) begin
    if (!rst_n) begin
      block_index <= '0;
    end else begin
      block_index <= period_count - 16'd1;
    end
  end

  // ==========================================================================
  // Status and counters
  // ==========================================================================
  logic        status_clock;
  logic [4:0]  status;
  logic [4:0]  status_set;
  logic [4:0]  status_clear;
  logic        read_drop_event;
  logic        monitor_drop_event;
  logic [15:0] interval_count;
  logic [15:0] reserved_count;
  logic [15:0] read_drop_count;
  logic        response_outstanding;

  assign read_drop_event = read_strobe & response_outstanding;
  assign status_set = {monitor_drop_event, read_drop_event, reserved_strobe, underrun_event, interval_event};
  assign status_clear = status_write ? packet_q[4:0] : 5'd0;

  ec_clock_gate u_gate_status (
    .clk         (clk),
    .enable      ((status_set != 5'd0) | status_write | reset_open),
    .test_enable (scan_mode),
    .gclk        (status_clock)
  );

  // A new event wins over a clear in the same cycle
  always_ff @(posedge status_clock or negedge rst_n) begin
    if (!rst_n) begin
      status <= '0;
      interval_count <= '0;
      reserved_count <= '0;
      read_drop_count <= '0;
    end else begin
      status <= (status & ~status_clear) | status_set;
      if (interval_event && interval_count != 16'hFFFF) begin
        interval_count <= interval_count + 16'd1;
      end
      if (reserved_strobe && reserved_count != 16'hFFFF) begin
        reserved_count <= reserved_count + 16'd1;
      end
      if (read_drop_event && read_drop_count != 16'hFFFF) begin
        read_drop_count <= read_drop_count + 16'd1;
      end
    end
  end

  // ==========================================================================
  // Register reads
  // ==========================================================================
  logic [15:0] read_value;

  always_comb begin
    case (address)
      AddressControl: begin
        read_value = {15'd0, freeze};
      end
      AddressStepMin: begin
        read_value = {11'd0, step_min};
      end
      AddressStepMax: begin
        read_value = {11'd0, step_max};
      end
      AddressFloor: begin
        read_value = reg_floor;
      end
      AddressBulkDelay: begin
        read_value = {7'd0, bulk_register};
      end
      AddressStatus: begin
        read_value = {11'd0, status};
      end
      AddressInterval: begin
        read_value = interval_count;
      end
      AddressReserved: begin
        read_value = reserved_count;
      end
      AddressReadDrop: begin
        read_value = read_drop_count;
      end
      AddressBlock: begin
        read_value = block_index;
      end
      AddressLoop: begin
        read_value = {5'd0, loop_cycles};
      end
      AddressId: begin
        read_value = {8'hEC, 8'(LANES)};
      end
      default: begin
        read_value = 16'd0;
      end
    endcase
  end

  // ==========================================================================
  // Monitor frame words
  // ==========================================================================
  // Lane 0 results wait one bin slot, so the frame alternates lane 0 and
  // lane 1 from its first ratio word.
  logic        result_valid;
  logic        result_lane;
  logic [5:0]  result_bin;
  logic [2:0]  request_valid;
  logic [2:0]  request_lane;
  logic [5:0]  request_bin [3];
  logic        result_clock;
  logic        hold_clock;
  logic        hold_full;
  logic [2:0]  hold_age;
  logic        hold_due;
  logic [18:0] hold_fields;
  logic [18:0] result_fields;
  logic        header0_push;
  logic        header1_push;
  logic        ratio_push;
  logic        frame_push;
  logic [31:0] frame_word;

  ec_clock_gate u_gate_result (
    .clk         (clk),
    .enable      (step_request | (request_valid != 3'd0) | hold_full | reset_open),
    .test_enable (scan_mode),
    .gclk        (result_clock)
  );

  always_ff @(posedge result_clock or negedge rst_n) begin
    if (!rst_n) begin
      request_valid <= '0;
      request_lane <= '0;
      hold_full <= 1'b0;
      hold_age <= '0;
    end else begin
      request_valid <= {request_valid[1:0], step_request};
      request_lane <= {request_lane[1:0], step_lane};
      if (result_valid && !result_lane) begin
        hold_full <= 1'b1;
        hold_age <= '0;
      end else if (hold_due) begin
        hold_full <= 1'b0;
      end else if (hold_full) begin
        hold_age <= hold_age + 3'd1;
      end
    end
  end

  always_ff @(posedge result_clock) begin
    request_bin[0] <= step_bin;
    request_bin[1] <= request_bin[0];
    request_bin[2] <= request_bin[1];
  end

  assign result_valid = step_done;
  assign result_lane = request_lane[2];
  assign result_bin = request_bin[2];
  assign result_fields = {result_bin, step_shift, step_ratio};
  assign hold_due = hold_full & (hold_age == 3'd7);

  ec_clock_gate u_gate_hold (
    .clk         (clk),
    .enable      (result_valid & ~result_lane),
    .test_enable (scan_mode),
    .gclk        (hold_clock)
  );

  always_ff @(posedge hold_clock) begin
    hold_fields <= result_fields;
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (step_done == request_valid[2]);
      if (result_valid && !result_lane) begin
        assert (!hold_full || hold_due);
      end
      if (hold_due) begin
        assert (!(result_valid && result_lane));
      end
    end
  end

  assign header0_push = at_header & (period_count != 16'd0);
  assign header1_push = at_latch & (period_count != 16'd0);
  assign ratio_push = frame_enable & (hold_due | (result_valid & result_lane));
  assign frame_push = header0_push | header1_push | ratio_push;

  // ==========================================================================
  // Monitor queue and drop count
  // ==========================================================================
  localparam int QueueDepth = 4;

  logic        queue_clock;
  logic        queue_pop;
  logic        queue_full;
  logic        queue_accept;
  logic        frame_drop;
  logic [1:0]  queue_write_pointer;
  logic [1:0]  queue_read_pointer;
  logic [2:0]  queue_count;
  logic [2:0]  count_kept;
  logic [2:0]  count_popped;
  logic [31:0] queue_entry [QueueDepth];
  logic        drop_clock;
  logic [12:0] drop_count;

  assign queue_full = (queue_count == 3'(QueueDepth));
  assign queue_accept = frame_push & ~queue_full;
  assign frame_drop = frame_push & queue_full;

  always_comb begin
    if (header0_push) begin
      frame_word = {2'b01, 1'b0, 13'(period_count - 16'd1), 11'd0, status & ~status_clear};
    end else if (header1_push) begin
      frame_word = {2'b01, 1'b1, drop_count, 5'd0, loop_cycles};
    end else if (hold_due) begin
      frame_word = {2'b10, frame_block, hold_fields[18:13], 5'd0, hold_fields[12:0]};
    end else begin
      frame_word = {2'b10, frame_block, result_fields[18:13], 5'd0, result_fields[12:0]};
    end
  end

  for (genvar entry = 0; entry < QueueDepth; entry++) begin : g_queue
    logic entry_clock;

    ec_clock_gate u_gate_entry (
      .clk         (clk),
      .enable      (queue_accept & (queue_write_pointer == 2'(entry))),
      .test_enable (scan_mode),
      .gclk        (entry_clock)
    );

    logic [31:0] entry_word;

    always_ff @(posedge entry_clock) begin
      entry_word <= frame_word;
    end

    assign queue_entry[entry] = entry_word;
  end

  // The pop contains mon_ready, so both counts are formed ahead and the pop
  // only selects between them
  assign count_kept = queue_count + {2'd0, queue_accept};
  assign count_popped = count_kept - 3'd1;

  ec_clock_gate u_gate_queue (
    .clk         (clk),
    .enable      (queue_accept | (queue_count != 3'd0) | reset_open),
    .test_enable (scan_mode),
    .gclk        (queue_clock)
  );

  always_ff @(posedge queue_clock or negedge rst_n) begin
    if (!rst_n) begin
      queue_write_pointer <= '0;
      queue_read_pointer <= '0;
      queue_count <= '0;
    end else begin
      if (queue_accept) begin
        queue_write_pointer <= queue_write_pointer + 2'd1;
      end
      if (queue_pop) begin
        queue_read_pointer <= queue_read_pointer + 2'd1;
        queue_count <= count_popped;
      end else begin
        queue_count <= count_kept;
      end
    end
  end

  // Drops since the last header 1 that entered the queue
  ec_clock_gate u_gate_drop (
    .clk         (clk),
    .enable      (frame_drop | header1_push | reset_open),
    .test_enable (scan_mode),
    .gclk        (drop_clock)
  );

  always_ff @(posedge drop_clock or negedge rst_n) begin
    if (!rst_n) begin
      drop_count <= '0;
    end else if (header1_push && !frame_drop) begin
      drop_count <= '0;
    end else if (drop_count != 13'h1FFF) begin
      drop_count <= drop_count + 13'd1;
    end
  end

  // Status sees a drop two cycles after it, as it sees other events
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      monitor_drop_event <= 1'b0;
    end else begin
      monitor_drop_event <= frame_drop;
    end
  end

  // ==========================================================================
  // Read response slot and output register
  // ==========================================================================
  logic        response_clock;
  logic        response_form;
  logic        response_in_slot;
  logic [31:0] response_word;
  logic        data_clock;
  logic        output_free;
  logic        take_response;
  logic        take_frame;
  logic        mon_is_response;
  logic        response_sent;
  logic        mon_valid_register;

  assign response_form = read_strobe & ~response_outstanding;
  assign output_free = ~mon_valid_register | mon_ready;
  assign take_response = output_free & response_in_slot;
  assign take_frame = output_free & ~response_in_slot & (queue_count != 3'd0);
  assign queue_pop = take_frame;
  assign response_sent = mon_valid_register & mon_ready & mon_is_response;

  ec_clock_gate u_gate_response (
    .clk         (clk),
    .enable      (response_form),
    .test_enable (scan_mode),
    .gclk        (response_clock)
  );

  always_ff @(posedge response_clock) begin
    response_word <= {2'b11, 6'd0, address, read_value};
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      response_in_slot <= 1'b0;
      response_outstanding <= 1'b0;
    end else begin
      if (response_form) begin
        response_in_slot <= 1'b1;
        response_outstanding <= 1'b1;
      end else begin
        if (take_response) begin
          response_in_slot <= 1'b0;
        end
        if (response_sent) begin
          response_outstanding <= 1'b0;
        end
      end
    end
  end

  // mon_ready arrives late in the cycle, so it selects a hold multiplexer
  // in front of the output registers and never reaches a clock gate's
  // enable
  // The port registers clear at a clock edge, never through their reset
  // pins, and mon_valid falls with the synchronized reset itself, so that
  // the consumer sees no word change between edges (interface section 6.2)
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      mon_valid_register <= 1'b0;
    end else if (output_free) begin
      mon_valid_register <= take_response | take_frame;
    end
  end

  assign mon_valid = mon_valid_register & rst_n;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      mon_is_response <= 1'b0;
    end else if (output_free) begin
      mon_is_response <= take_response;
    end
  end

  ec_clock_gate u_gate_data (
    .clk         (clk),
    .enable      (response_in_slot | (queue_count != 3'd0) | reset_open),
    .test_enable (scan_mode),
    .gclk        (data_clock)
  );

  always_ff @(posedge data_clock) begin
    if (!rst_n) begin
      mon_data <= '0;
    end else if (output_free) begin
      if (response_in_slot) begin
        mon_data <= response_word;
      end else begin
        mon_data <= queue_entry[queue_read_pointer];
      end
    end
  end

endmodule
