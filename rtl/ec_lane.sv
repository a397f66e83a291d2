// ----------------------------------------------------------------------------
// ec_lane.sv  Complex multiply-accumulate lane, filter and update passes
// ----------------------------------------------------------------------------

module ec_lane #(
  parameter int INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // Initialization pass
  input  logic        init_done,
  input  logic [7:0]  init_address,

  // Pass control
  input  logic        filter_start,
  input  logic        update_start,
  input  logic [2:0]  period_index,
  input  logic        pass_reset,
  input  logic        pass_freeze,
  output logic        update_busy,

  // Reference spectrum from the engine
  input  logic        spectrum_write,
  input  logic [4:0]  spectrum_bin,
  input  logic [31:0] spectrum_word,

  // Echo spectrum to its queue
  output logic        estimate_valid,
  output logic [31:0] estimate_word,

  // Shared error and state memories
  output logic        error_read,
  output logic        error_write,
  output logic        state_read,
  output logic        state_write,
  output logic        state_upper,
  output logic [5:0]  bin_address,
  input  logic [63:0] error_read_data,
  input  logic [63:0] state_read_data,

  // Step unit
  output logic        step_request,
  output logic [31:0] step_spectrum,
  output logic        spectrum_request,
  input  logic [4:0]  step_shift
);

  localparam int FilterTicks = 256;
  localparam int UpdateTicks = 264;

  function automatic logic signed [15:0] saturate16(input logic signed [24:0] value);
    if (value > 25'sd32767) begin
      saturate16 = 16'sd32767;
    end else if (value < -25'sd32768) begin
      saturate16 = -16'sd32768;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  function automatic logic signed [23:0] saturate24(input logic signed [26:0] value);
    if (value > 27'sd8388607) begin
      saturate24 = 24'sd8388607;
    end else if (value < -27'sd8388608) begin
      saturate24 = -24'sd8388608;
    end else begin
      saturate24 = value[23:0];
    end
  endfunction

  function automatic logic signed [26:0] clamp_scaled(input logic signed [33:0] value);
    if (value > 34'sd67108863) begin
      clamp_scaled = 27'sd67108863;
    end else if (value < -34'sd67108864) begin
      clamp_scaled = -27'sd67108864;
    end else begin
      clamp_scaled = value[26:0];
    end
  endfunction

  // Split accumulator rounded at bit 21. The low part lies below the
  // rounding bit, so only its pending carry counts.
  function automatic logic signed [24:0] round_estimate(input logic signed [14:0] high, input logic middle_carry,
                                                       input logic [14:0] middle, input logic low_carry);
    logic signed [30:0] total;
    total = $signed({high[14], high, middle}) + $signed({15'd0, middle_carry, 15'd0}) + $signed({30'd0, low_carry}) + 31'sd32;
    round_estimate = total[30:6];
  endfunction

  // Reset opens the gates of reset flops, so the reset values also load when
  // the reset is already low as the clock starts
  logic reset_open;

  assign reset_open = ~rst_n;

  // ==========================================================================
  // Arrival registers
  // ==========================================================================
  // Every signal from the center band lands on a register of the lane before
  // any logic, because the macro rows lie between the bands.
  logic        init_done_held;
  logic        init_active;
  logic [7:0]  init_address_held;
  logic        filter_start_held;
  logic        update_start_held;
  logic [2:0]  period_current;
  logic        pass_reset_held;
  logic        pass_freeze_held;
  logic        spectrum_write_held;
  logic [4:0]  spectrum_bin_held;
  logic [31:0] spectrum_word_held;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      init_done_held <= 1'b0;
      init_address_held <= '0;
      filter_start_held <= 1'b0;
      update_start_held <= 1'b0;
      period_current <= '0;
      pass_reset_held <= 1'b0;
      pass_freeze_held <= 1'b0;
      spectrum_write_held <= 1'b0;
    end else begin
      init_done_held <= init_done;
      init_address_held <= init_address;
      filter_start_held <= filter_start;
      update_start_held <= update_start;
      period_current <= period_index;
      pass_reset_held <= pass_reset;
      pass_freeze_held <= pass_freeze;
      spectrum_write_held <= spectrum_write;
    end
  end

  // The engine's write cycles are not known here, so the word loads always
  always_ff @(posedge clk) begin
    spectrum_bin_held <= spectrum_bin;
    spectrum_word_held <= spectrum_word;
  end

  assign init_active = ~init_done_held;

  // ==========================================================================
  // Pass control
  // ==========================================================================
  // The tick runs one cycle ahead of the accesses. Every strobe and address
  // is decoded from the tick and registered, so the memories, the shared
  // ports and the wide selects all start from flip-flops.
  logic       control_clock;
  logic       active;
  logic       updating;
  logic [8:0] tick;
  logic [8:0] tick_last;
  logic [2:0] period_held;
  logic       pass_begin;
  logic       draining;
  logic       updating_now;

  assign pass_begin = filter_start_held | update_start_held;
  assign tick_last = updating ? 9'(UpdateTicks - 1) : 9'(FilterTicks - 1);

  ec_clock_gate u_gate_control (
    .clk         (clk),
    .enable      (active | pass_begin | draining | reset_open),
    .test_enable (scan_mode),
    .gclk        (control_clock)
  );

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      active <= 1'b0;
      updating <= 1'b0;
      tick <= '0;
      period_held <= '0;
    end else if (pass_begin) begin
      active <= 1'b1;
      updating <= update_start_held;
      tick <= '0;
      period_held <= period_current;
    end else if (active) begin
      if (tick == tick_last) begin
        active <= 1'b0;
      end else begin
        tick <= tick + 9'd1;
      end
    end
  end

  // The update pass may start on the last tick of the filter pass, whose
  // accumulate tail then overlaps the first update reads.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (pass_begin) begin
        assert (!active || (!updating && tick == tick_last));
      end
    end
  end

  assign updating_now = active & updating;

  // Registered for the step unit's clock gate in the center band
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      update_busy <= 1'b0;
    end else begin
      update_busy <= updating_now;
    end
  end

  // ==========================================================================
  // Slot decode
  // ==========================================================================
  // A bin slot is 8 ticks. Update accesses at offsets 8 to 15 of a slot fall
  // in the next slot and use the previous bin.
  logic [2:0] phase;
  logic [4:0] slot;
  logic [4:0] slot_previous;
  logic       slot_live;
  logic       tail_live;
  logic       filtering;
  logic [4:0] bin_current;
  logic [4:0] bin_previous;

  assign phase = tick[2:0];
  assign slot = tick[7:3];
  assign slot_previous = slot - 5'd1;
  assign slot_live = active & (tick < 9'd256);
  assign tail_live = active & (tick >= 9'd8) & (tick < 9'd264);
  assign filtering = active & ~updating;

  // Filter in natural order, update in the order the engine writes
  assign bin_current = updating ? {slot[0], slot[1], slot[2], slot[3], slot[4]} : slot;
  assign bin_previous = {slot_previous[0], slot_previous[1], slot_previous[2], slot_previous[3], slot_previous[4]};

  // Update pass partition order. X of p-8 sits in the error memory in even
  // periods and in the state memory in odd ones.
  logic [2:0] partition_error;
  logic [2:0] partition_state;

  assign partition_error = period_held[0] ? 3'd6 : 3'd7;
  assign partition_state = period_held[0] ? 3'd7 : 3'd6;

  // ==========================================================================
  // Access decode
  // ==========================================================================
  logic       filter_next;
  logic       history_next;
  logic [2:0] history_age;
  logic [4:0] history_bin;
  logic [7:0] history_address_next;
  logic       weight_update_next;
  logic [2:0] weight_partition;
  logic [7:0] weight_address_next;
  logic       update_slot;
  logic       update_tail;

  assign filter_next = filtering & slot_live;
  assign update_slot = updating_now & slot_live;
  assign update_tail = updating_now & tail_live;

  // Update history reads by phase: ages 0 at 2, 5, 1, 2, 3 at 4 to 7, then
  // 4 in the next slot
  always_comb begin
    history_next = 1'b0;
    history_age = 3'd0;
    history_bin = bin_current;
    if (filter_next) begin
      history_next = 1'b1;
      history_age = phase;
    end else if (update_slot && phase == 3'd2) begin
      history_next = 1'b1;
      history_age = 3'd0;
    end else if (update_slot && phase >= 3'd4) begin
      history_next = 1'b1;
      history_age = (phase == 3'd4) ? 3'd5 : phase - 3'd4;
    end else if (update_tail && phase == 3'd0) begin
      history_next = 1'b1;
      history_age = 3'd4;
      history_bin = bin_previous;
    end
  end

  // Filter reads X of p+1-age, update reads X of p-1-age
  assign history_address_next = filtering ? {period_held + 3'd1 - history_age, history_bin} : {period_held - 3'd1 - history_age, history_bin};

  // Update weight reads, decoded in the next slot: partitions 0, 5, 1, 2, 3,
  // 4, then the state and the error partition. Each read is issued two
  // cycles after its decode, when the product of its partition is due.
  always_comb begin
    weight_update_next = 1'b0;
    weight_partition = 3'd0;
    if (update_tail) begin
      weight_update_next = 1'b1;
      case (phase)
        3'd0: weight_partition = 3'd0;
        3'd1: weight_partition = 3'd5;
        3'd6: weight_partition = partition_state;
        3'd7: weight_partition = partition_error;
        default: weight_partition = phase - 3'd1;
      endcase
    end
  end

  logic [1:0] weight_update_delay;
  logic [7:0] weight_delay_address [2];

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      weight_update_delay <= '0;
    end else begin
      weight_update_delay <= {weight_update_delay[0], weight_update_next};
    end
  end

  always_ff @(posedge control_clock) begin
    weight_delay_address[0] <= {weight_partition, bin_previous};
    weight_delay_address[1] <= weight_delay_address[0];
  end

  assign weight_address_next = filter_next ? {phase, slot} : weight_delay_address[1];

  // Registered strobes
  logic       filter_read;
  logic       history_read;
  logic [7:0] history_read_address;
  logic       weight_update_read;
  logic       weight_read;
  logic [7:0] weight_read_address;
  logic       operand_a_update;
  logic       operand_b_update;
  logic [1:0] operand_b_source;
  logic       shift_load;
  logic       move_write;
  logic       state_capture;
  logic       error_capture;

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      filter_read <= 1'b0;
      history_read <= 1'b0;
      weight_update_read <= 1'b0;
      state_read <= 1'b0;
      error_read <= 1'b0;
      step_request <= 1'b0;
      operand_a_update <= 1'b0;
      operand_b_update <= 1'b0;
      shift_load <= 1'b0;
      move_write <= 1'b0;
      error_write <= 1'b0;
      state_write <= 1'b0;
      state_capture <= 1'b0;
      error_capture <= 1'b0;
    end else begin
      filter_read <= filter_next;
      history_read <= history_next;
      weight_update_read <= weight_update_delay[1];
      state_read <= update_slot & (phase == 3'd0);
      error_read <= update_slot & (phase == 3'd1);
      state_capture <= update_slot & (phase == 3'd3);
      error_capture <= update_slot & (phase == 3'd4);
      step_request <= update_slot & (phase == 3'd4);
      operand_a_update <= update_slot & (phase == 3'd5);
      operand_b_update <= (update_slot & (phase >= 3'd5)) | (update_tail & (phase <= 3'd4));
      shift_load <= update_tail & (phase == 3'd1);
      move_write <= update_slot & (phase == 3'd6);
      error_write <= update_slot & (phase == 3'd6) & ~period_held[0];
      state_write <= update_slot & ((phase == 3'd7) | ((phase == 3'd6) & period_held[0]));
    end
  end

  always_ff @(posedge control_clock) begin
    history_read_address <= history_address_next;
    weight_read_address <= weight_address_next;
    bin_address <= {bin_current, 1'(INDEX)};
    operand_b_source <= (phase == 3'd4) ? 2'd1 : ((phase == 3'd3) ? 2'd2 : 2'd0);
  end

  assign weight_read = filter_read | weight_update_read;

  // ==========================================================================
  // Lane memories
  // ==========================================================================
  logic        history_write;
  logic [7:0]  history_write_address;
  logic [31:0] history_write_data;
  logic [31:0] history_data;
  logic        weight_write;
  logic [7:0]  weight_write_address;
  logic [23:0] weight_new_re;
  logic [23:0] weight_new_im;
  logic [31:0] weight_write_re;
  logic [31:0] weight_write_im;
  logic [31:0] weight_data_re;
  logic [31:0] weight_data_im;
  logic        weight_store;
  logic [7:0]  weight_store_address;
  logic        weight_store_enable;

  assign history_write = spectrum_write_held | init_active;
  assign history_write_address = init_active ? init_address_held : {period_current + 3'd1, spectrum_bin_held};
  assign history_write_data = init_active ? 32'd0 : spectrum_word_held;

  ec_sram_1p_256x32 u_hist (
    .clk     (clk),
    .rd_en   (history_read),
    .rd_addr (history_read_address),
    .rd_data (history_data),
    .wr_en   (history_write),
    .wr_addr (history_write_address),
    .wr_data (history_write_data)
  );

  // Freeze holds the weights, and a reset pass writes zero even when frozen
  assign weight_store_enable = weight_store & (pass_reset_held | ~pass_freeze_held);
  assign weight_write = weight_store_enable | init_active;
  assign weight_write_address = init_active ? init_address_held : weight_store_address;
  assign weight_write_re = (init_active | pass_reset_held) ? 32'd0 : {8'd0, weight_new_re};
  assign weight_write_im = (init_active | pass_reset_held) ? 32'd0 : {8'd0, weight_new_im};

  ec_sram_2p_256x32 u_wgt_i (
    .clk     (clk),
    .rd_en   (weight_read),
    .rd_addr (weight_read_address),
    .rd_data (weight_data_re),
    .wr_en   (weight_write),
    .wr_addr (weight_write_address),
    .wr_data (weight_write_re)
  );

  ec_sram_2p_256x32 u_wgt_q (
    .clk     (clk),
    .rd_en   (weight_read),
    .rd_addr (weight_read_address),
    .rd_data (weight_data_im),
    .wr_en   (weight_write),
    .wr_addr (weight_write_address),
    .wr_data (weight_write_im)
  );

  // ==========================================================================
  // Error and state memory writes, update pass only
  // ==========================================================================
  // X of p-6 retires into an upper half, the powers go to the lower half.
  // Every request and the history word leave from flip-flops, because they
  // cross to the center band.
  assign state_upper = move_write;
  assign step_spectrum = history_data;

  // One flag for every request that takes the history word (step request,
  // error write, state write), so that the center band selects the word
  // from a register of its own and not from a decode of three requests
  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      spectrum_request <= 1'b0;
    end else begin
      spectrum_request <= update_slot & ((phase == 3'd4) | (phase == 3'd6) | (phase == 3'd7));
    end
  end

  // ==========================================================================
  // Filter control pipeline
  // ==========================================================================
  logic [9:1] filter_valid;
  logic [7:1] filter_first;
  logic [9:1] filter_last;
  logic       filter_read_first;
  logic       filter_read_last;

  always_ff @(posedge control_clock) begin
    filter_read_first <= filter_next & (phase == 3'd0);
    filter_read_last <= filter_next & (phase == 3'd7);
  end

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      filter_valid <= '0;
      filter_first <= '0;
      filter_last <= '0;
    end else begin
      filter_valid <= {filter_valid[8:1], filter_read};
      filter_first <= {filter_first[6:1], filter_read & filter_read_first};
      filter_last <= {filter_last[8:1], filter_read & filter_read_last};
    end
  end

  // ==========================================================================
  // Shared memory read registers
  // ==========================================================================
  // Each lane keeps its own copy of the words it read, so the other lane's
  // reads in between do not disturb it
  logic        state_held_clock;
  logic        error_held_clock;
  logic [31:0] state_upper_held;
  logic [63:0] error_held;

  ec_clock_gate u_gate_state_held (
    .clk         (clk),
    .enable      (state_capture),
    .test_enable (scan_mode),
    .gclk        (state_held_clock)
  );

  ec_clock_gate u_gate_error_held (
    .clk         (clk),
    .enable      (error_capture),
    .test_enable (scan_mode),
    .gclk        (error_held_clock)
  );

  always_ff @(posedge state_held_clock) begin
    state_upper_held <= state_read_data[63:32];
  end

  always_ff @(posedge error_held_clock) begin
    error_held <= error_read_data;
  end

  // ==========================================================================
  // Operands
  // ==========================================================================
  logic               operand_a_load;
  logic               operand_b_load;
  logic               operand_a_clock;
  logic               operand_b_clock;
  logic signed [23:0] operand_a_re;
  logic signed [23:0] operand_a_im;
  logic [23:0]        operand_b_re;
  logic [23:0]        operand_b_im;
  logic [31:0]        conjugate_source;

  assign operand_a_load = filter_valid[2] | operand_a_update;
  assign operand_b_load = filter_valid[2] | operand_b_update;

  // Update operand order: six history words, then the state and the error
  // upper halves
  always_comb begin
    case (operand_b_source)
      2'd1: begin
        conjugate_source = error_held[63:32];
      end
      2'd2: begin
        conjugate_source = state_upper_held;
      end
      default: begin
        conjugate_source = history_data;
      end
    endcase
  end

  ec_clock_gate u_gate_operand_a (
    .clk         (clk),
    .enable      (operand_a_load),
    .test_enable (scan_mode),
    .gclk        (operand_a_clock)
  );

  ec_clock_gate u_gate_operand_b (
    .clk         (clk),
    .enable      (operand_b_load),
    .test_enable (scan_mode),
    .gclk        (operand_b_clock)
  );

  // Weight in the filter pass, error held for a whole bin in the update pass
  always_ff @(posedge operand_a_clock) begin
    if (filter_valid[2]) begin
      operand_a_re <= weight_data_re[23:0];
      operand_a_im <= weight_data_im[23:0];
    end else begin
      operand_a_re <= 24'($signed(error_held[31:16]));
      operand_a_im <= 24'($signed(error_held[15:0]));
    end
  end

  // Reference spectrum as Booth digits, conjugated in the update pass by
  // the sign of every digit of the imaginary part. Eight digits also hold
  // +32768, the conjugate of -32768.
  function automatic logic [23:0] booth_digits(input logic [15:0] value);
    logic [16:0] bits;
    logic [2:0]  triplet;
    logic [23:0] digits;
    bits = {value, 1'b0};
    for (int j = 0; j < 8; j++) begin
      triplet = bits[2*j +: 3];
      digits[3*j+2] = triplet[2];
      digits[3*j+1] = (triplet[2] & ~triplet[1] & ~triplet[0]) | (~triplet[2] & triplet[1] & triplet[0]);
      digits[3*j] = triplet[1] ^ triplet[0];
    end
    booth_digits = digits;
  endfunction

  always_ff @(posedge operand_b_clock) begin
    if (filter_valid[2]) begin
      operand_b_re <= booth_digits(history_data[31:16]);
      operand_b_im <= booth_digits(history_data[15:0]);
    end else begin
      operand_b_re <= booth_digits(conjugate_source[31:16]);
      operand_b_im <= booth_digits(conjugate_source[15:0]) ^ {8{3'b100}};
    end
  end

  // ==========================================================================
  // Complex product, shared by both passes
  // ==========================================================================
  logic               product_clock;
  logic signed [41:0] product_re;
  logic signed [41:0] product_im;

  ec_clock_gate u_gate_product (
    .clk         (clk),
    .enable      (active | draining),
    .test_enable (scan_mode),
    .gclk        (product_clock)
  );

  ec_cmul #(
    .AW     (24),
    .BW     (17),
    .STAGES (4)
  ) u_cmul (
    .clk         (product_clock),
    .enable      (1'b1),
    .a_re        (operand_a_re),
    .a_im        (operand_a_im),
    .b_re_digits (operand_b_re),
    .b_im_digits (operand_b_im),
    .p_re        (product_re),
    .p_im        (product_im)
  );

  // ==========================================================================
  // Filter accumulate and echo spectrum queue
  // ==========================================================================
  // The 45-bit sum is kept in three parts of 15 bits. The carry out of a part
  // enters the next part one cycle later, so each add is a third as long.
  // The rounding stage adds the last carries.
  logic               accumulate_clock;
  logic [14:0]        low_re;
  logic [14:0]        low_im;
  logic [14:0]        middle_re;
  logic [14:0]        middle_im;
  logic signed [14:0] high_re;
  logic signed [14:0] high_im;
  logic               low_carry_re;
  logic               low_carry_im;
  logic               middle_carry_re;
  logic               middle_carry_im;
  logic [15:0]        low_sum_re;
  logic [15:0]        low_sum_im;
  logic [15:0]        middle_sum_re;
  logic [15:0]        middle_sum_im;
  logic signed [14:0] high_sum_re;
  logic signed [14:0] high_sum_im;

  ec_clock_gate u_gate_accumulate (
    .clk         (clk),
    .enable      (filter_valid[7]),
    .test_enable (scan_mode),
    .gclk        (accumulate_clock)
  );

  assign low_sum_re = {1'b0, low_re} + {1'b0, product_re[14:0]};
  assign low_sum_im = {1'b0, low_im} + {1'b0, product_im[14:0]};
  assign middle_sum_re = {1'b0, middle_re} + {1'b0, product_re[29:15]} + {15'd0, low_carry_re};
  assign middle_sum_im = {1'b0, middle_im} + {1'b0, product_im[29:15]} + {15'd0, low_carry_im};
  assign high_sum_re = high_re + 15'($signed(product_re[41:30])) + {14'd0, middle_carry_re};
  assign high_sum_im = high_im + 15'($signed(product_im[41:30])) + {14'd0, middle_carry_im};

  // The first product of a bin replaces the sum, selected after the adders
  always_ff @(posedge accumulate_clock) begin
    if (filter_first[7]) begin
      low_re <= product_re[14:0];
      low_im <= product_im[14:0];
      middle_re <= product_re[29:15];
      middle_im <= product_im[29:15];
      high_re <= 15'($signed(product_re[41:30]));
      high_im <= 15'($signed(product_im[41:30]));
      low_carry_re <= 1'b0;
      low_carry_im <= 1'b0;
      middle_carry_re <= 1'b0;
      middle_carry_im <= 1'b0;
    end else begin
      low_re <= low_sum_re[14:0];
      low_im <= low_sum_im[14:0];
      middle_re <= middle_sum_re[14:0];
      middle_im <= middle_sum_im[14:0];
      high_re <= high_sum_re;
      high_im <= high_sum_im;
      low_carry_re <= low_sum_re[15];
      low_carry_im <= low_sum_im[15];
      middle_carry_re <= middle_sum_re[15];
      middle_carry_im <= middle_sum_im[15];
    end
  end

  // Rounded sum, then the saturated word, which leaves the lane from a
  // register of its own
  logic               rounded_clock;
  logic signed [24:0] rounded_re;
  logic signed [24:0] rounded_im;
  logic               queue_push;
  logic [31:0]        queue_word;
  logic               round_clock;

  ec_clock_gate u_gate_rounded (
    .clk         (clk),
    .enable      (filter_valid[8] & filter_last[8]),
    .test_enable (scan_mode),
    .gclk        (rounded_clock)
  );

  always_ff @(posedge rounded_clock) begin
    rounded_re <= round_estimate(high_re, middle_carry_re, middle_re, low_carry_re);
    rounded_im <= round_estimate(high_im, middle_carry_im, middle_im, low_carry_im);
  end

  assign queue_push = filter_valid[9] & filter_last[9];
  assign queue_word = {saturate16(rounded_re), saturate16(rounded_im)};

  ec_clock_gate u_gate_round (
    .clk         (clk),
    .enable      (queue_push),
    .test_enable (scan_mode),
    .gclk        (round_clock)
  );

  always_ff @(posedge round_clock) begin
    estimate_word <= queue_word;
  end

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      estimate_valid <= 1'b0;
    end else begin
      estimate_valid <= queue_push;
    end
  end

  // ==========================================================================
  // Weight update pipeline
  // ==========================================================================
  // Read W in c while its product is shifted, clamp in c+1, add the low
  // part in c+2, add the high part and saturate in c+3, write in c+4. The
  // step shift of a bin is loaded straight from the step unit's output
  // register, the cycle before its first product.
  localparam int ScaledBits = 27;

  logic                         shift_clock;
  logic [4:0]                   shift_held;
  logic                         stage_a_valid;
  logic                         stage_b_valid;
  logic                         stage_c_valid;
  logic [7:0]                   stage_a_address;
  logic [7:0]                   stage_b_address;
  logic [7:0]                   stage_c_address;
  logic                         stage_a_clock;
  logic                         stage_b_clock;
  logic                         stage_c_clock;
  logic                         shifted_clock;
  logic signed [33:0]           shifted_re;
  logic signed [33:0]           shifted_im;
  logic signed [33:0]           shifted_held_re;
  logic signed [33:0]           shifted_held_im;
  logic signed [ScaledBits-1:0] scaled_re;
  logic signed [ScaledBits-1:0] scaled_im;
  logic [14:0]                  sum_low_next_re;
  logic [14:0]                  sum_low_next_im;
  logic [13:0]                  sum_low_re;
  logic [13:0]                  sum_low_im;
  logic                         sum_carry_re;
  logic                         sum_carry_im;
  logic signed [10:0]           weight_high_re;
  logic signed [10:0]           weight_high_im;
  logic signed [12:0]           scaled_high_re;
  logic signed [12:0]           scaled_high_im;
  logic signed [13:0]           sum_high_re;
  logic signed [13:0]           sum_high_im;

  ec_clock_gate u_gate_shift (
    .clk         (clk),
    .enable      (shift_load),
    .test_enable (scan_mode),
    .gclk        (shift_clock)
  );

  always_ff @(posedge shift_clock) begin
    shift_held <= step_shift;
  end

  always_ff @(posedge control_clock or negedge rst_n) begin
    if (!rst_n) begin
      stage_a_valid <= 1'b0;
      stage_b_valid <= 1'b0;
      stage_c_valid <= 1'b0;
      weight_store <= 1'b0;
    end else begin
      stage_a_valid <= weight_update_read;
      stage_b_valid <= stage_a_valid;
      stage_c_valid <= stage_b_valid;
      weight_store <= stage_c_valid;
    end
  end

  always_ff @(posedge control_clock) begin
    stage_a_address <= weight_read_address;
    stage_b_address <= stage_a_address;
    stage_c_address <= stage_b_address;
    weight_store_address <= stage_c_address;
  end

  ec_clock_gate u_gate_shifted (
    .clk         (clk),
    .enable      (weight_update_read),
    .test_enable (scan_mode),
    .gclk        (shifted_clock)
  );

  ec_clock_gate u_gate_stage_a (
    .clk         (clk),
    .enable      (stage_a_valid),
    .test_enable (scan_mode),
    .gclk        (stage_a_clock)
  );

  ec_clock_gate u_gate_stage_b (
    .clk         (clk),
    .enable      (stage_b_valid),
    .test_enable (scan_mode),
    .gclk        (stage_b_clock)
  );

  ec_clock_gate u_gate_stage_c (
    .clk         (clk),
    .enable      (stage_c_valid),
    .test_enable (scan_mode),
    .gclk        (stage_c_clock)
  );

  // (2P >>> s) is P >>> (s-1), and P >>> -1 for a shift of zero. Beyond 27
  // bits the sum saturates whatever W is, so the shifted value is clamped.
  assign shifted_re = $signed({product_re[32:0], 1'b0}) >>> shift_held;
  assign shifted_im = $signed({product_im[32:0], 1'b0}) >>> shift_held;

  always_ff @(posedge shifted_clock) begin
    shifted_held_re <= shifted_re;
    shifted_held_im <= shifted_im;
  end

  always_ff @(posedge stage_a_clock) begin
    scaled_re <= clamp_scaled(shifted_held_re);
    scaled_im <= clamp_scaled(shifted_held_im);
  end

  // W + rnd(P, s) is (2W + 1 + scaled) >>> 1, added below and above bit 14
  // in two stages
  assign sum_low_next_re = {1'b0, weight_data_re[12:0], 1'b1} + {1'b0, scaled_re[13:0]};
  assign sum_low_next_im = {1'b0, weight_data_im[12:0], 1'b1} + {1'b0, scaled_im[13:0]};

  always_ff @(posedge stage_b_clock) begin
    sum_low_re <= sum_low_next_re[13:0];
    sum_low_im <= sum_low_next_im[13:0];
    sum_carry_re <= sum_low_next_re[14];
    sum_carry_im <= sum_low_next_im[14];
    weight_high_re <= weight_data_re[23:13];
    weight_high_im <= weight_data_im[23:13];
    scaled_high_re <= scaled_re[26:14];
    scaled_high_im <= scaled_im[26:14];
  end

  assign sum_high_re = 14'(weight_high_re) + 14'(scaled_high_re) + {13'd0, sum_carry_re};
  assign sum_high_im = 14'(weight_high_im) + 14'(scaled_high_im) + {13'd0, sum_carry_im};

  always_ff @(posedge stage_c_clock) begin
    weight_new_re <= saturate24({sum_high_re, sum_low_re[13:1]});
    weight_new_im <= saturate24({sum_high_im, sum_low_im[13:1]});
  end

  // Pipelines still running after the last tick keep the control clock
  assign draining = filter_read | history_read | (weight_update_delay != 2'd0) | weight_update_read | (filter_valid != 9'd0) | estimate_valid | stage_a_valid | stage_b_valid | stage_c_valid | weight_store;

endmodule
