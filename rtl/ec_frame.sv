// ----------------------------------------------------------------------------
// ec_frame.sv  Bulk-delay ring, block framing and cancelling sample path
// ----------------------------------------------------------------------------

module ec_frame (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_mode,

  // Receive samples
  input  logic        rx_valid,
  input  logic [15:0] rx_i,
  input  logic [15:0] rx_q,

  // Reference stream
  input  logic        ref_valid,
  output logic        ref_ready,
  input  logic [1:0]  ref_type,
  input  logic [15:0] ref_i,
  input  logic [15:0] ref_q,

  // Cancelled samples
  output logic        out_valid,
  output logic [15:0] out_i,
  output logic [15:0] out_q,

  // Initialization and period
  input  logic        init_active,
  input  logic [7:0]  init_address,
  input  logic        init_done,
  input  logic        period_start,
  input  logic        period_parity,
  input  logic [8:0]  bulk_delay,
  input  logic        bulk_write,
  input  logic [8:0]  bulk_written,

  // Events to the sequencer
  output logic        block_first,
  output logic        block_last,
  output logic [8:0]  block_last_number,
  output logic        interval_event,
  output logic        underrun_event,

  // Reference words to the decoder
  output logic        packet_valid,
  output logic [1:0]  packet_type,
  output logic [15:0] packet_i,
  output logic [15:0] packet_q,
  output logic        packet_bulk_write,
  output logic [8:0]  packet_bulk_delay,

  // Engine input words
  input  logic        ring_fetch,
  output logic [31:0] ring_word,
  input  logic        error_fetch,
  output logic [31:0] error_word,

  // Echo estimate words from the engine
  input  logic        estimate_write,
  input  logic [4:0]  estimate_index,
  input  logic [31:0] estimate_data,

  // Ring memory
  output logic        ring_rd_en,
  output logic [7:0]  ring_rd_addr,
  input  logic [31:0] ring_rd_data,
  output logic        ring_wr_en,
  output logic [7:0]  ring_wr_addr,
  output logic [31:0] ring_wr_data,

  // Echo and error memory
  output logic        echo_rd_en,
  output logic [5:0]  echo_rd_addr,
  input  logic [63:0] echo_rd_data,
  output logic        echo_wr_en,
  output logic [5:0]  echo_wr_addr,
  output logic [63:0] echo_wr_data,
  output logic [63:0] echo_wr_mask
);

  localparam int SampleInterval = 18;
  localparam int RingWords = 256;

  function automatic logic [15:0] saturate16(input logic signed [16:0] value);
    if (value > 17'sd32767) begin
      saturate16 = 16'h7FFF;
    end else if (value < -17'sd32768) begin
      saturate16 = 16'h8000;
    end else begin
      saturate16 = value[15:0];
    end
  endfunction

  // Reset opens the gates of reset flops, so the reset values also load when
  // the reset is already low as the clock starts
  logic reset_open;

  assign reset_open = ~rst_n;

  // ==========================================================================
  // Receive input register
  // ==========================================================================
  logic        receive_clock;
  logic        first_valid;
  logic        first_counted;
  logic [4:0]  first_index;
  logic        first_parity;
  logic [7:0]  first_block;
  logic [15:0] first_i;
  logic [15:0] first_q;
  logic [23:0] rx_count;
  logic        rx_counted;

  assign rx_counted = rx_valid & init_done;
  assign block_first = rx_counted & (rx_count[4:0] == 5'd0);

  ec_clock_gate u_gate_receive (
    .clk         (clk),
    .enable      (rx_valid),
    .test_enable (scan_mode),
    .gclk        (receive_clock)
  );

  always_ff @(posedge receive_clock) begin
    first_i <= rx_i;
    first_q <= rx_q;
    first_index <= rx_count[4:0];
    first_parity <= rx_count[5];
    first_block <= rx_count[13:6];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid <= 1'b0;
      first_counted <= 1'b0;
    end else begin
      first_valid <= rx_valid;
      first_counted <= rx_counted;
    end
  end

  // Receive sample number
  logic count_clock;

  ec_clock_gate u_gate_count (
    .clk         (clk),
    .enable      (rx_counted | reset_open),
    .test_enable (scan_mode),
    .gclk        (count_clock)
  );

  always_ff @(posedge count_clock or negedge rst_n) begin
    if (!rst_n) begin
      rx_count <= '0;
    end else begin
      rx_count <= rx_count + 24'd1;
    end
  end

  assign block_last = first_counted & (first_index == 5'd31);
  assign block_last_number = {first_block, first_parity};

  // ==========================================================================
  // Receive interval check
  // ==========================================================================
  logic       interval_clock;
  logic       interval_seen;
  logic [4:0] interval_gap;

  ec_clock_gate u_gate_interval (
    .clk         (clk),
    .enable      (rx_valid | (interval_seen & (interval_gap != 5'h1F)) | interval_event | reset_open),
    .test_enable (scan_mode),
    .gclk        (interval_clock)
  );

  always_ff @(posedge interval_clock or negedge rst_n) begin
    if (!rst_n) begin
      interval_seen <= 1'b0;
      interval_gap <= '0;
      interval_event <= 1'b0;
    end else begin
      interval_event <= rx_valid & interval_seen & (interval_gap != 5'(SampleInterval));
      if (rx_valid) begin
        interval_seen <= 1'b1;
        interval_gap <= 5'd1;
      end else if (interval_gap != 5'h1F) begin
        interval_gap <= interval_gap + 5'd1;
      end
    end
  end

  // ==========================================================================
  // Period start, one cycle later
  // ==========================================================================
  logic period_begun;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      period_begun <= 1'b0;
    end else begin
      period_begun <= period_start;
    end
  end

  // ==========================================================================
  // Sample path stages
  // ==========================================================================
  logic [31:0] estimate;
  logic        second_clock;
  logic        second_valid;
  logic [4:0]  second_index;
  logic        second_parity;
  logic [15:0] second_i;
  logic [15:0] second_q;
  logic        third_clock;
  logic        third_valid;
  logic [15:0] third_i;
  logic [15:0] third_q;
  logic        output_clock;

  ec_clock_gate u_gate_second (
    .clk         (clk),
    .enable      (first_valid),
    .test_enable (scan_mode),
    .gclk        (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_i <= saturate16($signed({first_i[15], first_i}) - $signed({estimate[31], estimate[31:16]}));
    second_q <= saturate16($signed({first_q[15], first_q}) - $signed({estimate[15], estimate[15:0]}));
    second_index <= first_index;
    second_parity <= first_parity;
  end

  ec_clock_gate u_gate_third (
    .clk         (clk),
    .enable      (second_valid),
    .test_enable (scan_mode),
    .gclk        (third_clock)
  );

  always_ff @(posedge third_clock) begin
    third_i <= second_i;
    third_q <= second_q;
  end

  ec_clock_gate u_gate_output (
    .clk         (clk),
    .enable      (third_valid | reset_open),
    .test_enable (scan_mode),
    .gclk        (output_clock)
  );

  // Port registers clear at the clock edge after the synchronized reset
  // falls, never through their reset pins, and out_valid falls with the
  // synchronized reset itself: the equalizer sees no word change between
  // edges (interface section 6.2)
  logic out_valid_register;

  always_ff @(posedge output_clock) begin
    if (!rst_n) begin
      out_i <= '0;
      out_q <= '0;
    end else begin
      out_i <= third_i;
      out_q <= third_q;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      second_valid <= 1'b0;
      third_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
      third_valid <= second_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_valid_register <= rst_n & third_valid;
  end

  assign out_valid = out_valid_register & rst_n;

  // ==========================================================================
  // Echo memory access
  // ==========================================================================
  // Words 0 to 31 hold the estimate of sample m, two blocks by parity.
  // Words 32 to 63 hold errors in pairs, so the engine needs only one read
  // every other cycle. The engine reads and writes on fixed cycles, at most
  // every other cycle, and the sample path takes the free ones. Its two
  // accesses complete within four cycles, well before the next sample.
  logic        echo_fixed;
  logic        prefetch_pending;
  logic        error_pending;
  logic        sample_read;
  logic        sample_write;
  logic        init_echo;
  logic [3:0]  error_pair;
  logic [1:0]  prefetch_return;
  logic [1:0]  prefetch_half;
  logic [1:0]  error_return;
  logic        estimate_clock;
  logic        error_hold_clock;
  logic [31:0] error_hold;
  logic [31:0] estimate_half;
  logic        echo_clearing;
  logic [5:0]  echo_clear_address;

  // The clearing of u_echo comes from registers of its own beside the
  // memory's selects, loaded a cycle ahead from the sequencer's count, so
  // the count's route does not reach the macro's early-clocked pins. No
  // sample access is pending while the initialization pass runs.
  assign init_echo = init_active & (init_address[7:6] == 2'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      echo_clearing <= 1'b1;
      echo_clear_address <= '0;
    end else begin
      echo_clearing <= init_echo & (init_address[5:0] != 6'd63);
      echo_clear_address <= init_address[5:0] + 6'd1;
    end
  end

  assign echo_fixed = echo_clearing | error_fetch | estimate_write;
  assign sample_read = prefetch_pending & ~echo_fixed;
  assign sample_write = error_pending & ~prefetch_pending & ~echo_fixed;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_pending <= 1'b0;
      error_pending <= 1'b0;
      error_pair <= '0;
      prefetch_return <= '0;
      prefetch_half <= '0;
      error_return <= '0;
    end else begin
      if (rx_counted) begin
        prefetch_pending <= 1'b1;
      end else if (sample_read) begin
        prefetch_pending <= 1'b0;
      end
      if (first_counted) begin
        error_pending <= 1'b1;
      end else if (sample_write) begin
        error_pending <= 1'b0;
      end
      if (period_begun) begin
        error_pair <= '0;
      end else if (error_fetch) begin
        error_pair <= error_pair + 4'd1;
      end
      prefetch_return <= {prefetch_return[0], sample_read};
      prefetch_half <= {prefetch_half[0], rx_count[5]};
      error_return <= {error_return[0], error_fetch};
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(error_fetch && estimate_write));
      assert (!(init_active && (error_fetch || estimate_write)));
      assert (echo_clearing == init_echo);
      if (echo_clearing) begin
        assert (echo_clear_address == init_address[5:0]);
      end
      if (first_counted) begin
        assert (!error_pending || sample_write);
      end
    end
  end

  always_comb begin
    echo_rd_en = error_fetch | sample_read;
    if (error_fetch) begin
      echo_rd_addr = {1'b1, ~period_parity, error_pair};
    end else begin
      echo_rd_addr = {1'b0, rx_count[4:0]};
    end
  end

  always_comb begin
    echo_wr_en = echo_clearing | estimate_write | sample_write;
    if (echo_clearing) begin
      echo_wr_addr = echo_clear_address;
      echo_wr_data = 64'd0;
      echo_wr_mask = {64{1'b1}};
    end else if (estimate_write) begin
      echo_wr_addr = {1'b0, estimate_index};
      echo_wr_data = {estimate_data, estimate_data};
      echo_wr_mask = period_parity ? {32'd0, {32{1'b1}}} : {{32{1'b1}}, 32'd0};
    end else begin
      echo_wr_addr = {1'b1, second_parity, second_index[4:1]};
      echo_wr_data = {second_i, second_q, second_i, second_q};
      echo_wr_mask = second_index[0] ? {{32{1'b1}}, 32'd0} : {32'd0, {32{1'b1}}};
    end
  end

  // Estimate for the next sample, zero through the initialization pass
  assign estimate_half = prefetch_half[1] ? echo_rd_data[63:32] : echo_rd_data[31:0];

  ec_clock_gate u_gate_estimate (
    .clk         (clk),
    .enable      (init_active | prefetch_return[1]),
    .test_enable (scan_mode),
    .gclk        (estimate_clock)
  );

  always_ff @(posedge estimate_clock) begin
    estimate <= init_active ? 32'd0 : estimate_half;
  end

  // Error pairs to the engine, the even sample at once and the odd one a
  // cycle later
  ec_clock_gate u_gate_error_hold (
    .clk         (clk),
    .enable      (error_return[1]),
    .test_enable (scan_mode),
    .gclk        (error_hold_clock)
  );

  always_ff @(posedge error_hold_clock) begin
    error_hold <= echo_rd_data[63:32];
  end

  assign error_word = error_return[1] ? echo_rd_data[31:0] : error_hold;

  // ==========================================================================
  // Reference input register
  // ==========================================================================
  logic        reference_clock;
  logic        ref_accept;
  logic        sample_accept;
  logic        align_accept;
  logic [7:0]  packet_slot;

  assign ref_accept = ref_valid & ref_ready;
  assign sample_accept = ref_accept & (ref_type == 2'd0);
  assign align_accept = ref_accept & (ref_type == 2'd1) & (ref_i[7:0] == 8'h05);

  ec_clock_gate u_gate_reference (
    .clk         (clk),
    .enable      (ref_accept),
    .test_enable (scan_mode),
    .gclk        (reference_clock)
  );

  // The ALIGN and BULK_DELAY writes are decoded on acceptance and registered
  // beside the word, because the ring's window and limits and the head take
  // them in the cycle after, behind 24-bit adders. The bulk delay is
  // clamped to 256 on the way in.
  logic packet_align;

  always_ff @(posedge reference_clock) begin
    packet_type <= ref_type;
    packet_i <= ref_i;
    packet_q <= ref_q;
    packet_bulk_delay <= (ref_q[8:0] > 9'd256) ? 9'd256 : ref_q[8:0];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      packet_valid <= 1'b0;
      packet_align <= 1'b0;
      packet_bulk_write <= 1'b0;
    end else begin
      packet_valid <= ref_accept;
      packet_align <= align_accept;
      packet_bulk_write <= ref_accept & (ref_type == 2'd1) & (ref_i[7:0] == 8'h04);
    end
  end

  // ==========================================================================
  // Ring write and index range
  // ==========================================================================
  // head numbers the next reference sample, base the first one since reset
  // or ALIGN. A sample accepted in cycle t is written in t+1 and is
  // readable from cycle t+3 of the schedule. The oldest acceptance flag only
  // keeps the clock for the last visible-head update.
  logic        ring_clock;
  logic        align_decode;
  logic [23:0] align_number;
  logic [23:0] head;
  logic [23:0] base;
  logic        base_live;
  logic [3:0]  accept_recent;
  logic [23:0] head_visible;

  assign align_decode = packet_align;
  assign align_number = rx_count - {23'd0, first_counted} + {15'd0, packet_q[8:0]};

  ec_clock_gate u_gate_ring (
    .clk         (clk),
    .enable      (sample_accept | align_decode | (accept_recent != 4'd0) | base_live | reset_open),
    .test_enable (scan_mode),
    .gclk        (ring_clock)
  );

  always_ff @(posedge ring_clock or negedge rst_n) begin
    if (!rst_n) begin
      head <= '0;
      base <= '0;
      base_live <= 1'b1;
      accept_recent <= '0;
    end else begin
      if (align_decode) begin
        head <= align_number;
        base <= align_number;
        base_live <= 1'b1;
      end else begin
        if (sample_accept) begin
          head <= head + 24'd1;
        end
        if ((head - base) >= 24'(RingWords)) begin
          base_live <= 1'b0;
        end
      end
      accept_recent <= {accept_recent[2:0], sample_accept};
    end
  end

  always_ff @(posedge reference_clock) begin
    packet_slot <= head[7:0];
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      if (align_decode) begin
        assert (!sample_accept);
      end
      assert (align_decode == (packet_valid && packet_type == 2'd1 && packet_i[7:0] == 8'h05));
      assert (packet_bulk_write == (packet_valid && packet_type == 2'd1 && packet_i[7:0] == 8'h04));
    end
  end

  // The clearing of u_ring takes its address and write flag from a counter
  // of its own that runs with the initialization count from reset. Loaded
  // from the count, its low bits would be merged with u_echo's registers.
  logic       ring_clearing;
  logic [7:0] ring_clear_address;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ring_clearing <= 1'b1;
      ring_clear_address <= '0;
    end else if (ring_clearing) begin
      ring_clearing <= ring_clear_address != 8'd255;
      ring_clear_address <= ring_clear_address + 8'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (ring_clearing == init_active);
      if (ring_clearing) begin
        assert (ring_clear_address == init_address);
      end
    end
  end

  assign ring_wr_en = ring_clearing | (packet_valid & (packet_type == 2'd0));
  assign ring_wr_addr = ring_clearing ? ring_clear_address : packet_slot;
  assign ring_wr_data = ring_clearing ? 32'd0 : {packet_i, packet_q};

  // Samples of the last four cycles are not yet visible. The count is
  // registered a cycle early, so it leaves out the newest acceptance too.
  always_ff @(posedge ring_clock) begin
    if (align_decode) begin
      head_visible <= align_number;
    end else begin
      head_visible <= head - {23'd0, accept_recent[0]} - {23'd0, accept_recent[1]} - {23'd0, accept_recent[2]};
    end
  end

  // ==========================================================================
  // Ring read for the forward transform
  // ==========================================================================
  // Read i of period p fetches sample 32p - B + i two cycles after the
  // schedule point i, so the visible head excludes two more cycles. The
  // window of a new period is computed in its first cycle and registered,
  // so the wide registers follow the start one cycle later and only flags
  // see the start in the cycle it is taken.
  logic        window_clock;
  logic [23:0] next_period_base;
  logic [23:0] limit;
  logic [23:0] limit_plain;
  logic [23:0] limit_armed;
  logic [23:0] window_next;
  logic [23:0] window_armed;
  logic [23:0] read_number;
  logic [23:0] above_base;
  logic [23:0] below_head;
  logic [23:0] above_floor;
  logic        read_in_range;
  logic [1:0]  read_valid;

  assign window_next = next_period_base - {15'd0, bulk_delay};

  always_ff @(posedge clk) begin
    window_armed <= window_next;
  end

  // Limits of a period that would start now, registered from the previous
  // cycle. Only a bulk delay written in this very cycle needs the late form.
  // The base term lags by a cycle after each start, long before the next.
  always_ff @(posedge clk) begin
    limit_plain <= next_period_base + 24'(RingWords);
    limit_armed <= limit_plain - {15'd0, bulk_delay};
  end

  ec_clock_gate u_gate_window (
    .clk         (clk),
    .enable      (period_begun | ring_fetch | reset_open),
    .test_enable (scan_mode),
    .gclk        (window_clock)
  );

  always_ff @(posedge window_clock or negedge rst_n) begin
    if (!rst_n) begin
      next_period_base <= '0;
      limit <= 24'(RingWords);
      read_number <= '0;
    end else if (period_begun) begin
      next_period_base <= next_period_base + 24'd32;
      limit <= limit_armed;
      read_number <= window_armed;
    end else begin
      read_number <= read_number + 24'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(period_begun && ring_fetch));
      if (ring_fetch && !ring_rd_en) begin
        assert (!read_in_range);
      end
    end
  end

  assign above_base = read_number - base;
  assign below_head = head_visible - read_number;
  assign above_floor = read_number - head + 24'(RingWords);
  assign read_in_range = (~base_live | ~above_base[23]) & ~below_head[23] & (below_head != 24'd0) & ~above_floor[23];
  assign underrun_event = ring_fetch & ~read_in_range;

  // A sample written in the cycle it is read is never in range, so the read
  // is dropped to keep the two ports off one word
  assign ring_rd_en = ring_fetch & ~(ring_wr_en & (ring_wr_addr == read_number[7:0]));
  assign ring_rd_addr = read_number[7:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= '0;
    end else begin
      read_valid <= {read_valid[0], ring_fetch & read_in_range};
    end
  end

  assign ring_word = read_valid[1] ? ring_rd_data : 32'd0;

  // ==========================================================================
  // Reference ready
  // ==========================================================================
  // Free while head < 32p - B + 256. A period that starts this cycle counts,
  // as does a sample taken this cycle. The two cycles after an ALIGN are
  // held off, so no sample is numbered before the ALIGN lands and the new
  // head never enters this path.
  logic [23:0] margin_late;
  logic [23:0] margin_armed;
  logic [23:0] limit_current;
  logic [23:0] margin_now;
  logic [23:0] margin_next;
  // The candidates are kept as nets, so that mapping leaves ref_valid,
  // which arrives late in the cycle, two gates before the register
  (* keep *) logic free_now;
  (* keep *) logic free_next;
  (* keep *) logic free_now_taken;
  (* keep *) logic free_next_taken;
  (* keep *) logic ready_idle;
  (* keep *) logic ready_taken;

  assign margin_late = limit_plain - {15'd0, bulk_written} - head;
  assign margin_armed = limit_armed - head;
  assign margin_next = bulk_write ? margin_late : margin_armed;
  assign limit_current = period_begun ? limit_armed : limit;
  assign margin_now = limit_current - head;
  assign free_now = ~margin_now[23] & (margin_now != 24'd0);
  assign free_next = ~margin_next[23] & (margin_next != 24'd0);
  assign free_now_taken = ~margin_now[23] & (margin_now > 24'd1);
  assign free_next_taken = ~margin_next[23] & (margin_next > 24'd1);

  // The next ready for a cycle without and with an accepted word, so that
  // ref_valid only selects between two finished values
  always_comb begin
    ready_idle = init_done & ~align_decode & (period_start ? free_next : free_now);
    if (ref_type == 2'd0) begin
      ready_taken = init_done & ~align_decode & (period_start ? free_next_taken : free_now_taken);
    end else begin
      ready_taken = init_done & ~align_decode & ~((ref_type == 2'd1) & (ref_i[7:0] == 8'h05)) & (period_start ? free_next : free_now);
    end
  end

  // As out_valid: cleared at a clock edge, and low from the cycle in which
  // the logic behind the port enters reset, so that no word is taken into
  // logic in reset
  logic ready_register;

  always_ff @(posedge clk) begin
    ready_register <= rst_n & (ref_accept ? ready_taken : ready_idle);
  end

  assign ref_ready = ready_register & rst_n;

endmodule
