// ============================================================================
// ec_tb.sv
// Self-checking top-level testbench for estuary_ec
// ============================================================================

`timescale 1ns / 1ps

module ec_tb;

  // ==========================================================================
  // Settings
  // ==========================================================================

  localparam string CaseRoot         = "tests/cases/";
  localparam real   DefaultPeriodNs  = 7.233;

  localparam int    RecordLimit      = 32768;
  localparam int    EventLimit       = 1024;
  localparam int    MetaWords        = 9;
  localparam int    CycleLimit       = 1000000;

  localparam int    StartResetCycles = 8;
  localparam int    SyncCycles       = 2;
  localparam int    LatencyCycles    = 4;
  localparam int    SettleCycles     = 258;
  localparam int    LoopLimit        = 1152;
  localparam int    FrameWords       = 66;
  localparam int    DropSaturated    = 8191;

  localparam int    ErrorLimit       = 5;
  localparam int    WatchdogMargin   = 2000;

  // Outputs are sampled this far into the cycle after each rising edge and
  // this far before the next one
  localparam real   EdgeSettle       = 0.05;

  // Fields of a ratio word that a stream outside the receive timing rule
  // leaves unspecified (step shift and ratio)
  localparam logic [31:0] RatioValueBits   = 32'h0000_1FFF;

  // Monitor stalls that the bench schedules itself
  localparam int    ShortStall       = 1;
  localparam int    MediumStall      = 100;
  localparam int    LongStall        = 10000;
  localparam int    StallSpacing     = 30;
  localparam int    LongStallWord    = 33;
  localparam int    HalfFrameWord    = 33;
  localparam int    ResetReach       = 300;
  localparam int    QuietTail        = 1500;

  // Read-back fields that monitor backpressure changes
  localparam logic [7:0]  StatusAddress     = 8'h08;
  localparam logic [7:0]  ReadDropAddress   = 8'h0B;
  localparam logic [15:0] BackpressureBits  = 16'h0018;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic        clk;
  logic        rst_n;
  logic        rx_valid;
  logic [15:0] rx_i;
  logic [15:0] rx_q;
  logic        ref_valid;
  logic        ref_ready;
  logic [1:0]  ref_type;
  logic [15:0] ref_i;
  logic [15:0] ref_q;
  logic        out_valid;
  logic [15:0] out_i;
  logic [15:0] out_q;
  logic        mon_valid;
  logic        mon_ready;
  logic [31:0] mon_data;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  estuary_ec dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .rx_valid  (rx_valid),
    .rx_i      (rx_i),
    .rx_q      (rx_q),
    .ref_valid (ref_valid),
    .ref_ready (ref_ready),
    .ref_type  (ref_type),
    .ref_i     (ref_i),
    .ref_q     (ref_q),
    .out_valid (out_valid),
    .out_i     (out_i),
    .out_q     (out_q),
    .mon_valid (mon_valid),
    .mon_ready (mon_ready),
    .mon_data  (mon_data),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // ==========================================================================
  // Case files
  // ==========================================================================

  // The top bit of every record is set before loading and cleared by
  // $readmemh, so it tells a loaded record from a missing one in both
  // two-state and four-state simulators. Bit 32 of an out or monitor record
  // marks a value that the specification leaves open.
  logic [64:0] rx_records    [RecordLimit];
  logic [64:0] ref_records   [RecordLimit];
  logic [33:0] out_records   [RecordLimit];
  logic [33:0] mon_records   [RecordLimit];
  logic [32:0] taken_records [RecordLimit];
  logic [64:0] stall_records [EventLimit];
  logic [64:0] reset_records [EventLimit];
  logic [32:0] meta_records  [16];

  string test_name;
  string case_folder;
  real   period_ns;
  bit    period_ready   = 1'b0;
  bit    setup_complete = 1'b0;

  int    total_cycles;
  int    rx_count;
  int    ref_count;
  int    out_count;
  int    mon_count;
  int    stall_count;
  int    reset_count;
  int    taken_count;
  bit    exact_monitor;
  bit    exact_output;

  bit    workload_run;
  bit    stall_run;
  bit    monitor_reset_run;
  bit    bench_stalls;

  // ==========================================================================
  // Run state
  // ==========================================================================

  int    cycle;
  int    errors;
  bit    in_reset;
  bit    logic_reset;
  int    release_cycle;

  int    rx_next;
  int    rx_pending [$];

  int    ref_next;
  bit    ref_offered;

  int    out_received;
  int    out_paired;
  int    first_out_cycle;
  int    last_out_cycle;
  int    latency_smallest;
  int    latency_largest;

  int    mon_received;
  int    header_received;
  int    ratio_received;
  int    response_received;
  int    loop_largest;
  bit    mon_held;
  logic [31:0] mon_held_word;

  // Expected monitor stream split for the loose compare
  logic [31:0] frame_words    [RecordLimit];
  int          word_frame     [RecordLimit];
  int          frame_start    [RecordLimit];
  int          frame_end      [RecordLimit];
  int          frame_block    [RecordLimit];
  int          frame_epoch    [RecordLimit];
  logic [31:0] response_words [RecordLimit];
  int          frame_word_count;
  int          frame_count;
  int          response_count;

  // Last accepted monitor word and its place in the expected stream
  localparam int WholeStream    = 0;
  localparam int FrameStream    = 1;
  localparam int ResponseStream = 2;

  bit          mon_repeat_armed;
  logic [31:0] mon_last_word;
  int          mon_last_stream;
  int          mon_last_place;
  int          mon_stream;
  int          mon_place;

  int    loose_position;
  int    loose_epoch;
  int    loose_last_header;
  int    loose_since_header;
  bit    loose_resync;
  int    response_next;

  // Bench-scheduled stalls
  int    bench_stall_left;
  bit    short_covered  [FrameWords];
  bit    medium_covered [FrameWords];
  int    short_done;
  int    medium_done;
  bit    long_done;
  int    medium_floor;
  int    previous_position;
  int    reset_engaged;
  int    reset_planned;
  int    stall_plan_end;

  // ==========================================================================
  // Reporting
  // ==========================================================================

  // Some simulators finish only at the end of the time step, so the
  // calling process is parked here to keep it from running on.
  event stopped;

  task automatic stop_run(input string message);
    $display("BENCH FAIL %s", message);
    $finish;
    @(stopped);
  endtask

  task automatic fail_at(input string message, input int when);
    errors++;
    $display("BENCH FAIL %s, cycle %0d", message, when);
    if (errors >= ErrorLimit)
      stop_run($sformatf("stopped after %0d errors", errors));
  endtask

  task automatic fail(input string message);
    fail_at(message, cycle);
  endtask

  task automatic fail_now(input string message);
    errors++;
    $display("BENCH FAIL %s", message);
    stop_run("stopped");
  endtask

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic bit file_exists(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit reset_low(input int when);
    int start;
    int length;

    if (when < 0)
      return 1'b1;
    for (int n = 0; n < reset_count; n++) begin
      start  = int'(reset_records[n][63:32]);
      length = int'(reset_records[n][31:0]);
      if (when >= start && when < start + length)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  function automatic bit file_stall(input int when);
    int start;
    int length;

    for (int n = 0; n < stall_count; n++) begin
      start  = int'(stall_records[n][63:32]);
      length = int'(stall_records[n][31:0]);
      if (when >= start && when < start + length)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // The logic is in reset from two cycles after rst_n falls to two cycles
  // after it rises. Before the first reset has gone through the
  // synchronizer nothing is judged.
  function automatic bit judged(input int when);
    return when >= SyncCycles - StartResetCycles;
  endfunction

  function automatic bit held_in_reset(input int when);
    return reset_low(when - SyncCycles);
  endfunction

  // A sample taken from two cycles before rst_n falls to one cycle after the
  // logic leaves reset never leaves the design
  function automatic bit reset_loses(input int when);
    for (int offset = -SyncCycles; offset <= SyncCycles; offset++)
      if (reset_low(when + offset))
        return 1'b1;
    return 1'b0;
  endfunction

  function automatic int rx_cycle_of(input int index);
    return int'(rx_records[index][63:32]);
  endfunction

  function automatic int ref_earliest_of(input int index);
    return int'(ref_records[index][63:36]);
  endfunction

  function automatic logic [5:0] bit_reverse6(input logic [5:0] value);
    logic [5:0] result;
    for (int k = 0; k < 6; k++)
      result[k] = value[5 - k];
    return result;
  endfunction

  // Position of a frame word in its frame, -1 for a read response
  function automatic int frame_position(input logic [31:0] word);
    logic [5:0] reversed;
    case (word[31:30])
      2'b01:   return word[29] ? 1 : 0;
      2'b10: begin
        reversed = bit_reverse6(word[23:18]);
        return 2 + 2 * int'(reversed[4:0]) + int'(word[18]);
      end
      default: return -1;
    endcase
  endfunction

  // ==========================================================================
  // Setup
  // ==========================================================================

  task automatic load_case();
    string path;
    int    last;
    int    previous;

    if (!$value$plusargs("test=%s", test_name))
      fail_now("no +test=NAME given");
    case_folder = {CaseRoot, test_name, "/"};

    // Missing files
    foreach (meta_records[n])
      meta_records[n] = '1;
    foreach (rx_records[n]) begin
      rx_records[n]  = '1;
      ref_records[n] = '1;
      out_records[n] = '1;
      mon_records[n] = '1;
      taken_records[n] = '1;
    end
    foreach (stall_records[n]) begin
      stall_records[n] = '1;
      reset_records[n] = '1;
    end

    path = {case_folder, "meta.hex"};
    if (!file_exists(path))
      fail_now({"case file missing: ", path});
    $readmemh(path, meta_records);
    for (int n = 0; n < MetaWords; n++)
      if (meta_records[n][32] !== 1'b0)
        fail_now($sformatf("meta.hex holds fewer than %0d words", MetaWords));

    total_cycles  = int'(meta_records[0][31:0]);
    rx_count      = int'(meta_records[1][31:0]);
    ref_count     = int'(meta_records[2][31:0]);
    out_count     = int'(meta_records[3][31:0]);
    mon_count     = int'(meta_records[4][31:0]);
    stall_count   = int'(meta_records[5][31:0]);
    reset_count   = int'(meta_records[6][31:0]);
    exact_monitor = meta_records[7][0];
    exact_output  = meta_records[7][1];
    taken_count   = int'(meta_records[8][31:0]);

    // Empty or oversized case
    if (total_cycles <= 0 || total_cycles > CycleLimit)
      fail_now($sformatf("meta.hex run length %0d cycles is outside 1 to %0d", total_cycles, CycleLimit));
    if (rx_count == 0 || ref_count == 0 || out_count == 0 || mon_count == 0)
      fail_now($sformatf("zero-length case: %0d rx, %0d ref, %0d out, %0d mon records",
                         rx_count, ref_count, out_count, mon_count));
    if (rx_count >= RecordLimit || ref_count >= RecordLimit || out_count >= RecordLimit ||
        mon_count >= RecordLimit || taken_count >= RecordLimit || stall_count >= EventLimit ||
        reset_count >= EventLimit)
      fail_now("case larger than the bench's record arrays");

    // Record files
    path = {case_folder, "rx.hex"};
    if (!file_exists(path))
      fail_now({"case file missing: ", path});
    $readmemh(path, rx_records);
    last = (rx_count > 0) ? rx_count : 1;
    if (rx_records[last - 1][64] !== 1'b0 || rx_records[last][64] !== 1'b1)
      fail_now($sformatf("rx.hex does not hold the %0d records that meta.hex gives", rx_count));

    path = {case_folder, "ref.hex"};
    if (!file_exists(path))
      fail_now({"case file missing: ", path});
    $readmemh(path, ref_records);
    last = (ref_count > 0) ? ref_count : 1;
    if (ref_records[last - 1][64] !== 1'b0 || ref_records[last][64] !== 1'b1)
      fail_now($sformatf("ref.hex does not hold the %0d records that meta.hex gives", ref_count));

    path = {case_folder, "out.hex"};
    if (!file_exists(path))
      fail_now({"case file missing: ", path});
    $readmemh(path, out_records);
    last = (out_count > 0) ? out_count : 1;
    if (out_records[last - 1][33] !== 1'b0 || out_records[last][33] !== 1'b1)
      fail_now($sformatf("out.hex does not hold the %0d records that meta.hex gives", out_count));

    path = {case_folder, "mon.hex"};
    if (!file_exists(path))
      fail_now({"case file missing: ", path});
    $readmemh(path, mon_records);
    last = (mon_count > 0) ? mon_count : 1;
    if (mon_records[last - 1][33] !== 1'b0 || mon_records[last][33] !== 1'b1)
      fail_now($sformatf("mon.hex does not hold the %0d records that meta.hex gives", mon_count));

    path = {case_folder, "taken.hex"};
    if (!file_exists(path))
      fail_now({"case file missing: ", path});
    $readmemh(path, taken_records);
    last = (taken_count > 0) ? taken_count : 1;
    if ((taken_count > 0 && taken_records[last - 1][32] !== 1'b0) || taken_records[last][32] !== 1'b1)
      fail_now($sformatf("taken.hex does not hold the %0d records that meta.hex gives", taken_count));

    path = {case_folder, "stall.hex"};
    if (!file_exists(path))
      fail_now({"case file missing: ", path});
    $readmemh(path, stall_records);
    last = (stall_count > 0) ? stall_count : 1;
    if (stall_records[last - 1][64] !== 1'b0 || stall_records[last][64] !== 1'b1)
      fail_now($sformatf("stall.hex does not hold the %0d records that meta.hex gives", stall_count));

    path = {case_folder, "reset.hex"};
    if (!file_exists(path))
      fail_now({"case file missing: ", path});
    $readmemh(path, reset_records);
    last = (reset_count > 0) ? reset_count : 1;
    if (reset_records[last - 1][64] !== 1'b0 || reset_records[last][64] !== 1'b1)
      fail_now($sformatf("reset.hex does not hold the %0d records that meta.hex gives", reset_count));

    // Record order
    previous = -1;
    for (int n = 0; n < rx_count; n++) begin
      if (rx_cycle_of(n) <= previous || rx_cycle_of(n) >= total_cycles)
        fail_now($sformatf("rx.hex record %0d: cycle %0d is not after %0d or not inside the run",
                           n, rx_cycle_of(n), previous));
      previous = rx_cycle_of(n);
    end
    for (int n = 0; n < reset_count; n++)
      if (int'(reset_records[n][63:32]) + int'(reset_records[n][31:0]) >= total_cycles)
        fail_now($sformatf("reset.hex record %0d ends outside the run", n));
    for (int n = 0; n < mon_count; n++)
      if (mon_records[n][31:30] == 2'b00)
        fail_now($sformatf("mon.hex record %0d has word type 00", n));

    // Run kinds
    workload_run      = (test_name == "workload");
    stall_run         = (test_name == "stalls");
    monitor_reset_run = (test_name == "mon_reset");
    bench_stalls      = stall_run || monitor_reset_run;
    if ((stall_run || monitor_reset_run) && exact_monitor)
      fail_now("the bench stalls the monitor in this run, so meta.hex word 7 bit 0 (exact compare) must be 0");
  endtask

  // Split the expected monitor stream into frames, epochs and responses.
  // A header 0 whose block index does not increase starts a new epoch,
  // which is the next reset of the design.
  task automatic split_monitor();
    int epoch;
    logic [31:0] word;

    epoch = 0;
    frame_word_count = 0;
    frame_count = 0;
    response_count = 0;
    for (int n = 0; n < mon_count; n++) begin
      word = mon_records[n][31:0];
      if (word[31:30] == 2'b11) begin
        response_words[response_count] = word;
        response_count++;
      end
      else begin
        if (word[31:30] == 2'b01 && !word[29]) begin
          if (frame_count > 0 && int'(word[28:16]) <= frame_block[frame_count - 1])
            epoch++;
          frame_start[frame_count] = frame_word_count;
          frame_block[frame_count] = int'(word[28:16]);
          frame_epoch[frame_count] = epoch;
          frame_count++;
        end
        if (frame_count == 0)
          fail_now($sformatf("mon.hex record %0d: frame word before the first header 0", n));
        frame_words[frame_word_count] = word;
        word_frame[frame_word_count] = frame_count - 1;
        frame_word_count++;
      end
    end
    for (int f = 0; f < frame_count; f++)
      frame_end[f] = (f + 1 < frame_count) ? frame_start[f + 1] : frame_word_count;
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  task automatic drive_receive();
    rx_valid = 1'b0;
    rx_i     = 16'h0000;
    rx_q     = 16'h0000;
    if (rx_next < rx_count && rx_cycle_of(rx_next) == cycle) begin
      rx_valid = 1'b1;
      rx_i     = rx_records[rx_next][31:16];
      rx_q     = rx_records[rx_next][15:0];
      rx_pending.push_back(rx_next);
      rx_next++;
    end
  endtask

  task automatic drive_reference();
    if (!ref_offered && ref_next < ref_count && cycle >= ref_earliest_of(ref_next))
      ref_offered = 1'b1;
    ref_valid = ref_offered;
    ref_type  = ref_offered ? ref_records[ref_next][35:34] : 2'b00;
    ref_i     = ref_offered ? ref_records[ref_next][31:16] : 16'h0000;
    ref_q     = ref_offered ? ref_records[ref_next][15:0]  : 16'h0000;
  endtask

  // Coverage of stalls by the frame word they start on
  function automatic void note_stall(input int position, input int length);
    if (position < 0)
      return;
    if (length == ShortStall && !short_covered[position]) begin
      short_covered[position] = 1'b1;
      short_done++;
    end
    if (length == MediumStall && !medium_covered[position]) begin
      medium_covered[position] = 1'b1;
      medium_done++;
    end
    if (length >= LongStall)
      long_done = 1'b1;
  endfunction

  // Plan of the stalls run: one-cycle stalls at every frame word, then
  // 100-cycle stalls at every frame word, two a frame, then one long stall.
  function automatic int stall_plan(input int position);
    if (position < previous_position)
      medium_floor = 0;
    previous_position = position;

    if (short_done < FrameWords)
      return short_covered[position] ? 0 : ShortStall;

    if (medium_done < FrameWords) begin
      if (medium_covered[position] || position < medium_floor)
        return 0;
      if (cycle + MediumStall > total_cycles - QuietTail)
        return 0;
      medium_floor = position + StallSpacing;
      return MediumStall;
    end

    if (!long_done && position == LongStallWord && cycle + LongStall <= total_cycles - QuietTail)
      return LongStall;

    return 0;
  endfunction

  // Plan of the mon_reset run: once half a frame has gone out, hold the
  // monitor until the end of a reset that falls inside the frame.
  function automatic int reset_stall_plan(input int position);
    int start;
    int length;

    if (position < HalfFrameWord)
      return 0;
    for (int n = 0; n < reset_count; n++) begin
      start  = int'(reset_records[n][63:32]);
      length = int'(reset_records[n][31:0]);
      if (n > reset_planned && start > cycle && start - cycle <= ResetReach) begin
        reset_planned = n;
        return start + length - cycle;
      end
    end
    return 0;
  endfunction

  // The stalls and mon_reset runs place their stalls by the words seen,
  // because absolute cycles hold only while the monitor timing matches the
  // model. Every other run takes the case's stall.hex.
  task automatic drive_monitor_ready();
    bit stall;
    int position;
    int length;

    position = (mon_valid === 1'b1 && !$isunknown(mon_data)) ? frame_position(mon_data) : -1;
    stall = !bench_stalls && file_stall(cycle);

    if (bench_stall_left > 0) begin
      stall = 1'b1;
      bench_stall_left--;
    end
    else if (bench_stalls && !logic_reset && position >= 0 && !mon_held) begin
      length = stall_run ? stall_plan(position) : reset_stall_plan(position);
      if (length > 0) begin
        note_stall(position, length);
        stall = 1'b1;
        bench_stall_left = length - 1;
        if (length >= LongStall)
          stall_plan_end = cycle + length;
      end
    end
    mon_ready = !stall;
  endtask

  task automatic drive_cycle();
    in_reset = reset_low(cycle);
    logic_reset = held_in_reset(cycle);
    if (!in_reset && reset_low(cycle - 1))
      release_cycle = cycle;

    // Reset in mid-frame with the monitor held, from the cycle in which the
    // logic enters reset
    if (logic_reset && cycle >= 0 && !held_in_reset(cycle - 1)) begin
      loose_resync = 1'b1;
      if (mon_held && frame_position(mon_held_word) >= 2)
        reset_engaged++;
    end

    rst_n = !in_reset;
    drive_receive();
    drive_reference();
    drive_monitor_ready();
  endtask

  // ==========================================================================
  // Checks
  // ==========================================================================

  task automatic check_controls();
    if ($isunknown(out_valid))
      fail($sformatf("out_valid unknown, expected 0 or 1, got %b", out_valid));
    if ($isunknown(mon_valid))
      fail($sformatf("mon_valid unknown, expected 0 or 1, got %b", mon_valid));
    if ($isunknown(ref_ready))
      fail($sformatf("ref_ready unknown, expected 0 or 1, got %b", ref_ready));

    if (logic_reset && judged(cycle) && (out_valid !== 1'b0 || mon_valid !== 1'b0 || ref_ready !== 1'b0))
      fail($sformatf("outputs active in reset, expected out_valid mon_valid ref_ready 000, got %b%b%b",
                     out_valid, mon_valid, ref_ready));
    if (!in_reset && cycle - release_cycle < SettleCycles && (ref_ready !== 1'b0 || mon_valid !== 1'b0))
      fail($sformatf("ready or monitor in the initialization pass (%0d cycles after reset release), expected ref_ready mon_valid 00, got %b%b",
                     cycle - release_cycle, ref_ready, mon_valid));
  endtask

  task automatic check_output();
    int index;
    int latency;
    logic [31:0] expected;

    if (out_valid === 1'b1) begin

      // Pairing with the receive sample
      while (rx_pending.size() > 0 && rx_cycle_of(rx_pending[0]) + LatencyCycles < cycle &&
             reset_loses(rx_cycle_of(rx_pending[0])))
        void'(rx_pending.pop_front());
      if (rx_pending.size() == 0 || rx_cycle_of(rx_pending[0]) > cycle - LatencyCycles)
        fail($sformatf("out word %0d with no receive sample %0d cycles before it", out_received, LatencyCycles));
      else begin
        index = rx_pending.pop_front();
        latency = cycle - rx_cycle_of(index);
        if (latency != LatencyCycles)
          fail($sformatf("out word %0d latency from rx word %0d (cycle %0d), expected %0d, got %0d",
                         out_received, index, rx_cycle_of(index), LatencyCycles, latency));
        if (out_paired == 0 || latency < latency_smallest)
          latency_smallest = latency;
        if (out_paired == 0 || latency > latency_largest)
          latency_largest = latency;
        out_paired++;
      end

      // Value
      if ($isunknown({out_i, out_q}))
        fail($sformatf("out word %0d unknown, got %h %h", out_received, out_i, out_q));
      if (out_received >= out_count)
        fail($sformatf("out word %0d beyond the expected %0d, got %h %h", out_received, out_count, out_i, out_q));
      else begin
        expected = out_records[out_received][31:0];
        if (exact_output && !out_records[out_received][32] && {out_i, out_q} !== expected)
          fail($sformatf("out word %0d, expected %h %h, got %h %h",
                         out_received, expected[31:16], expected[15:0], out_i, out_q));
      end

      if (out_received == 0)
        first_out_cycle = cycle;
      last_out_cycle = cycle;
      out_received++;
    end

    // Missing outputs
    while (rx_pending.size() > 0 && rx_cycle_of(rx_pending[0]) + LatencyCycles < cycle) begin
      index = rx_pending.pop_front();
      if (!reset_loses(rx_cycle_of(index)))
        fail($sformatf("no out word for rx word %0d (cycle %0d), expected out_valid at cycle %0d",
                       index, rx_cycle_of(index), rx_cycle_of(index) + LatencyCycles));
    end
  endtask

  // Every word is accepted in the cycle of the model, which holds ref_ready
  // to the free-word rule, ALIGN and reset
  task automatic check_reference();
    if (ref_offered && ref_ready === 1'b1) begin
      if (ref_next >= taken_count)
        fail($sformatf("reference word %0d accepted, expected the model's %0d words only", ref_next, taken_count));
      else if (int'(taken_records[ref_next][31:0]) != cycle)
        fail($sformatf("reference word %0d accepted, expected in cycle %0d", ref_next,
                       int'(taken_records[ref_next][31:0])));
      ref_offered = 1'b0;
      ref_next++;
    end
  endtask

  // Loose compare of one frame word, placing it in the expected stream
  task automatic loose_frame_word(input logic [31:0] word);
    int epoch;
    int low;
    int position;
    int drops;
    int first;
    logic [31:0] expected;

    // Epoch after a reset
    if (loose_resync) begin
      epoch = (loose_position >= 0) ? frame_epoch[word_frame[loose_position]] + 1 : 0;
      first = -1;
      for (int f = 0; f < frame_count && first < 0; f++)
        if (frame_epoch[f] >= epoch)
          first = f;
      if (first < 0) begin
        fail($sformatf("monitor word %0d (%h) after a reset, expected no more frames", mon_received, word));
        return;
      end
      loose_epoch = frame_epoch[first];
      loose_position = frame_start[first] - 1;
      loose_last_header = frame_start[first] - 1;
      loose_since_header = 0;
      loose_resync = 1'b0;
    end
    epoch = loose_epoch;
    low = loose_position + 1;
    position = -1;

    if (word[31:30] == 2'b01 && !word[29]) begin
      // Header 0, placed by block index
      for (int f = 0; f < frame_count && position < 0; f++)
        if (frame_epoch[f] == epoch && frame_start[f] >= low && frame_block[f] == int'(word[28:16]))
          position = frame_start[f];
      if (position < 0) begin
        fail($sformatf("monitor header 0 word %0d for block %0d, expected a later block of this epoch, got %h",
                       mon_received, word[28:16], word));
        return;
      end
      expected = frame_words[position];
      if ((word & ~{16'h0000, BackpressureBits}) !== (expected & ~{16'h0000, BackpressureBits}))
        fail($sformatf("monitor header 0 word %0d, expected %h, got %h", mon_received, expected, word));
    end

    else if (word[31:30] == 2'b01) begin
      // Header 1, placed by its drop count
      drops = int'(word[28:16]);
      first = low;
      while (first < frame_word_count && frame_words[first][31:29] != 3'b011)
        first++;
      position = loose_last_header + loose_since_header + drops + 1;
      if (drops == DropSaturated)
        while (position < frame_word_count && frame_words[position][31:29] != 3'b011)
          position++;
      if (position < low || position >= frame_word_count || frame_epoch[word_frame[position]] != epoch ||
          frame_words[position][31:29] != 3'b011) begin
        if (first >= frame_word_count || frame_epoch[word_frame[first]] != epoch) begin
          fail($sformatf("monitor header 1 word %0d, expected no more headers in this epoch, got %h",
                         mon_received, word));
          return;
        end
        fail($sformatf("monitor header 1 word %0d drop count, expected %0d, got %0d",
                       mon_received, first - loose_last_header - loose_since_header - 1, drops));
        position = first;
      end
      expected = {frame_words[position][31:29], word[28:16], frame_words[position][15:0]};
      if (word !== expected)
        fail($sformatf("monitor header 1 word %0d, expected %h, got %h", mon_received, expected, word));
    end

    else begin
      // Ratio word, placed by block bits and bin
      for (int f = 0; f < frame_count && position < 0; f++)
        if (frame_epoch[f] == epoch && frame_end[f] > low && frame_block[f] % 64 == int'(word[29:24]))
          for (int p = (frame_start[f] > low) ? frame_start[f] : low; p < frame_end[f] && position < 0; p++)
            if (frame_words[p][31:30] == 2'b10 && frame_words[p][23:18] == word[23:18])
              position = p;
      if (position < 0) begin
        fail($sformatf("monitor ratio word %0d for block bits %0d bin %0d, expected a later word of this epoch, got %h",
                       mon_received, word[29:24], word[23:18], word));
        return;
      end
      expected = frame_words[position];
      if (word !== expected)
        fail($sformatf("monitor ratio word %0d, expected %h, got %h", mon_received, expected, word));
    end

    mon_place = position;
    loose_position = position;
    if (word[31:29] == 3'b011) begin
      loose_last_header = position;
      loose_since_header = 0;
    end
    else
      loose_since_header++;
  endtask

  // Read-back bits that the bench's own stalls change
  function automatic logic [15:0] response_mask(input logic [31:0] word);
    if (word[23:16] == StatusAddress)
      return ~BackpressureBits;
    if (word[23:16] == ReadDropAddress)
      return 16'h0000;
    return 16'hFFFF;
  endfunction

  // A stalled monitor drops reads, so a response may skip expected ones.
  task automatic loose_response(input logic [31:0] word);
    int found;
    int address_seen;
    logic [15:0] mask;

    mask = response_mask(word);

    found = -1;
    address_seen = -1;
    for (int n = response_next; n < response_count && found < 0; n++)
      if (response_words[n][23:16] == word[23:16]) begin
        if (address_seen < 0)
          address_seen = n;
        if ({word[31:16], word[15:0] & mask} === {response_words[n][31:16], response_words[n][15:0] & mask})
          found = n;
      end
    if (found < 0) begin
      if (address_seen < 0)
        fail($sformatf("monitor read response word %0d for address %h, expected none, got %h",
                       mon_received, word[23:16], word));
      else
        fail($sformatf("monitor read response word %0d, expected %h, got %h",
                       mon_received, response_words[address_seen], word));
      return;
    end
    mon_place = found;
    response_next = found + 1;
  endtask

  // Two equal words in a row must be two words of the model, next to each
  // other in the stream that the compare placed them in. A loose run's
  // expected responses include reads that the stalls drop, so two equal
  // responses around a dropped read would be flagged as well.
  function automatic bit model_repeats(input logic [31:0] word);
    logic [31:0] earlier_word;
    logic [31:0] later_word;

    if (mon_place < 0 || mon_last_place < 0 || mon_stream != mon_last_stream || mon_place != mon_last_place + 1)
      return 1'b0;
    case (mon_stream)
      WholeStream: begin
        earlier_word = mon_records[mon_last_place][31:0];
        later_word  = mon_records[mon_place][31:0];
      end
      FrameStream: begin
        earlier_word = frame_words[mon_last_place];
        later_word  = frame_words[mon_place];
      end
      default: begin
        earlier_word = response_words[mon_last_place] & {16'hFFFF, response_mask(word)};
        later_word  = response_words[mon_place] & {16'hFFFF, response_mask(word)};
      end
    endcase
    return earlier_word === later_word;
  endfunction

  // Bits of an expected monitor word that the compare leaves out
  function automatic logic [31:0] mon_open(input int index);
    if (mon_records[index][32] && mon_records[index][31:30] == 2'b10)
      return RatioValueBits;
    return 32'h0;
  endfunction

  task automatic check_monitor();
    logic [31:0] word;

    // Handshake
    if (mon_held && !logic_reset && (mon_valid !== 1'b1 || mon_data !== mon_held_word))
      fail($sformatf("monitor word %0d changed while mon_ready was low, expected %h, got %b %h",
                     mon_received, mon_held_word, mon_valid, mon_data));
    mon_held = !logic_reset && mon_valid === 1'b1 && !mon_ready;
    mon_held_word = mon_data;
    if (logic_reset)
      mon_repeat_armed = 1'b0;

    if (mon_valid === 1'b1 && $isunknown(mon_data))
      fail($sformatf("monitor word %0d unknown, got %h", mon_received, mon_data));
    if (mon_valid !== 1'b1 || !mon_ready)
      return;
    word = mon_data;

    if ($isunknown(word))
      ;
    else if (word[31:30] == 2'b00)
      fail($sformatf("monitor word %0d type, expected 01, 10 or 11, got %h", mon_received, word));

    // Loop time
    else if (word[31:29] == 3'b011) begin
      if (int'(word[10:0]) > loop_largest)
        loop_largest = int'(word[10:0]);
      if (workload_run && int'(word[10:0]) > LoopLimit)
        fail($sformatf("LOOP_CYCLES in monitor word %0d, expected at most %0d, got %0d",
                       mon_received, LoopLimit, word[10:0]));
    end

    // Expected stream
    mon_place = -1;
    if (exact_monitor) begin
      mon_stream = WholeStream;
      if (mon_received >= mon_count)
        fail($sformatf("monitor word %0d beyond the expected %0d, got %h", mon_received, mon_count, word));
      else if ((word & ~mon_open(mon_received)) !== (mon_records[mon_received][31:0] & ~mon_open(mon_received)))
        fail($sformatf("monitor word %0d, expected %h, got %h", mon_received, mon_records[mon_received][31:0], word));
      else
        mon_place = mon_received;
    end
    else if (word[31:30] == 2'b11) begin
      mon_stream = ResponseStream;
      loose_response(word);
    end
    else if (word[31:30] != 2'b00) begin
      mon_stream = FrameStream;
      loose_frame_word(word);
    end

    // Word delivered twice
    if (mon_repeat_armed && word === mon_last_word && !model_repeats(word))
      fail($sformatf("monitor word %0d repeats word %0d (%h), which the model does not hold twice in a row",
                     mon_received, mon_received - 1, word));
    mon_repeat_armed = 1'b1;
    mon_last_word = word;
    mon_last_stream = mon_stream;
    mon_last_place = mon_place;

    case (word[31:30])
      2'b01:   header_received++;
      2'b10:   ratio_received++;
      2'b11:   response_received++;
      default: ;
    endcase
    mon_received++;
  endtask

  task automatic check_cycle();
    // The ports are unknown until the first reset has passed the synchronizer
    if (!judged(cycle))
      return;
    check_controls();
    check_output();
    check_reference();
    check_monitor();
  endtask

  // ==========================================================================
  // End of run
  // ==========================================================================

  task automatic final_checks();
    int sample_cycles;

    // Expected outputs all seen
    if (ref_next != taken_count)
      fail($sformatf("reference words accepted at the end, expected %0d, got %0d", taken_count, ref_next));
    if (out_received != out_count)
      fail($sformatf("out word count at the end, expected %0d, got %0d", out_count, out_received));
    if (exact_monitor && mon_received != mon_count)
      fail($sformatf("monitor word count at the end, expected %0d, got %0d", mon_count, mon_received));
    if (!exact_monitor && frame_word_count > 0 && loose_position != frame_word_count - 1)
      fail($sformatf("last expected monitor frame word %0d (%h) not received", frame_word_count - 1,
                     frame_words[frame_word_count - 1]));
    if (!exact_monitor && response_count > 0 && response_next != response_count)
      fail($sformatf("last expected monitor read response %0d (%h) not received", response_count - 1,
                     response_words[response_count - 1]));

    // Bench stalls carried out
    if (stall_run && (short_done < FrameWords || medium_done < FrameWords || !long_done))
      fail($sformatf("monitor stalls by starting word, expected %0d one-cycle, %0d %0d-cycle and one %0d-cycle, got %0d, %0d and %0d",
                     FrameWords, FrameWords, MediumStall, LongStall, short_done, medium_done, long_done));
    if (monitor_reset_run && reset_engaged == 0)
      fail("resets with the monitor held in mid-frame, expected at least 1, got 0");

    // Figures
    $display("ec_tb: test %s, %0d cycles, %0d out words, %0d monitor words (%0d header, %0d ratio, %0d read), %0d of %0d ref words taken",
             test_name, total_cycles, out_received, mon_received, header_received, ratio_received,
             response_received, ref_next, ref_count);
    if (stall_run)
      $display("ec_tb: stalls from %0d of %0d frame words for one cycle, %0d of %0d for %0d cycles, long stall %0d (bench plan ends at cycle %0d)",
               short_done, FrameWords, medium_done, FrameWords, MediumStall, long_done, stall_plan_end);
    if (monitor_reset_run)
      $display("ec_tb: %0d resets met the monitor held in mid-frame", reset_engaged);
    if (bench_stalls && stall_count > 0)
      $display("ec_tb: the %0d stalls of stall.hex were replaced by the bench's own", stall_count);
    if (out_paired > 0) begin
      $display("FIGURE latency_cycles %0d", latency_largest);
      $display("FIGURE latency_spread_cycles %0d", latency_largest - latency_smallest);
    end
    if (workload_run) begin
      if (loop_largest == 0)
        fail("LOOP_CYCLES in the monitor header 1 words, expected non-zero, got 0");
      $display("FIGURE loop_cycles %0d", loop_largest);
      if (out_received < 2)
        fail($sformatf("out words for the sample rate, expected at least 2, got %0d", out_received));
      else begin
        sample_cycles = (2 * (last_out_cycle - first_out_cycle) + (out_received - 1)) / (2 * (out_received - 1));
        $display("FIGURE sample_cycles %0d", sample_cycles);
      end
    end

    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL %0d errors", errors);
  endtask

  // ==========================================================================
  // Processes
  // ==========================================================================

  // Low and high phases in whole picoseconds that add up to the period
  initial begin : clock
    real low_ns;
    real high_ns;

    clk = 1'b0;
    wait (period_ready);
    low_ns  = $itor($rtoi(period_ns * 1000.0 + 0.5) / 2) / 1000.0;
    high_ns = $itor($rtoi(period_ns * 1000.0 + 0.5)) / 1000.0 - low_ns;
    forever begin
      #(low_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin : watchdog
    wait (setup_complete);
    #((total_cycles + StartResetCycles + WatchdogMargin) * period_ns);
    fail_now($sformatf("watchdog: run still going after %0d cycles", total_cycles + WatchdogMargin));
  end

  // Every output changes only just after a rising edge of clk, so a
  // neighbour never takes a word or a handshake that changes in the cycle
  initial begin : edges
    logic        early_out_valid;
    logic [31:0] early_out_word;
    logic        early_ref_ready;
    logic        early_mon_valid;
    logic [31:0] early_mon_data;
    int          window;

    wait (period_ready);
    forever begin
      @(posedge clk);
      #(period_ns * EdgeSettle);
      early_out_valid = out_valid;
      early_out_word  = {out_i, out_q};
      early_ref_ready = ref_ready;
      early_mon_valid = mon_valid;
      early_mon_data  = mon_data;
      window = cycle;
      #(period_ns * (1.0 - 2.0 * EdgeSettle));
      if (judged(window)) begin
        if (out_valid !== early_out_valid)
          fail_at($sformatf("out_valid changed between clock edges, from %b to %b", early_out_valid, out_valid),
                  window);
        if ({out_i, out_q} !== early_out_word && (out_valid === 1'b1 || early_out_valid === 1'b1))
          fail_at($sformatf("out word changed in a cycle with out_valid high, from %h to %h", early_out_word,
                            {out_i, out_q}), window);
        else if ({out_i, out_q} !== early_out_word)
          fail_at($sformatf("out_i or out_q changed between clock edges, from %h to %h", early_out_word,
                            {out_i, out_q}), window);
        if (ref_ready !== early_ref_ready)
          fail_at($sformatf("ref_ready changed between clock edges, from %b to %b", early_ref_ready, ref_ready),
                  window);
        if (mon_valid !== early_mon_valid)
          fail_at($sformatf("mon_valid changed between clock edges, from %b to %b", early_mon_valid, mon_valid),
                  window);
        if (mon_data !== early_mon_data)
          fail_at($sformatf("mon_data changed between clock edges, from %h to %h", early_mon_data, mon_data),
                  window);
      end
    end
  end

  initial begin : main
    rst_n     = 1'b1;
    rx_valid  = 1'b0;
    rx_i      = 16'h0000;
    rx_q      = 16'h0000;
    ref_valid = 1'b0;
    ref_type  = 2'b00;
    ref_i     = 16'h0000;
    ref_q     = 16'h0000;
    mon_ready = 1'b1;
    scan_en   = 1'b0;
    scan_mode = 1'b0;
    scan_in   = 8'h00;

    errors             = 0;
    cycle              = -StartResetCycles;
    release_cycle      = 0;
    rx_next            = 0;
    ref_next           = 0;
    ref_offered        = 1'b0;
    out_received       = 0;
    out_paired         = 0;
    mon_received       = 0;
    header_received    = 0;
    ratio_received     = 0;
    response_received  = 0;
    loop_largest       = 0;
    latency_smallest   = 0;
    latency_largest    = 0;
    first_out_cycle    = 0;
    last_out_cycle     = 0;
    mon_held           = 1'b0;
    mon_held_word      = 32'h0;
    mon_repeat_armed   = 1'b0;
    mon_last_word      = 32'h0;
    mon_last_stream    = WholeStream;
    mon_last_place     = -1;
    mon_stream         = WholeStream;
    mon_place          = -1;
    loose_position     = -1;
    loose_epoch        = 0;
    loose_last_header  = -1;
    loose_since_header = 0;
    loose_resync       = 1'b0;
    response_next      = 0;
    bench_stall_left   = 0;
    short_done         = 0;
    medium_done        = 0;
    long_done          = 1'b0;
    medium_floor       = 0;
    previous_position  = 0;
    reset_engaged      = 0;
    reset_planned      = -1;
    stall_plan_end     = 0;
    foreach (short_covered[n]) begin
      short_covered[n]  = 1'b0;
      medium_covered[n] = 1'b0;
    end

    // Clock period
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = DefaultPeriodNs;
    if (period_ns < 1.0 || period_ns > 1000.0)
      fail_now($sformatf("+period_ns=%f outside 1 to 1000", period_ns));

    load_case();
    if (!exact_monitor)
      split_monitor();
    setup_complete = 1'b1;

    // Reset acts before the first clock edge.
    #1.0;
    rst_n = 1'b0;
    period_ready = 1'b1;

    // One loop pass a cycle: drive in the middle, check late in the cycle.
    while (cycle < total_cycles) begin
      @(negedge clk);
      drive_cycle();
      #(period_ns / 4.0);
      check_cycle();
      cycle++;
    end

    cycle = total_cycles;
    final_checks();
    $finish;
  end

endmodule
